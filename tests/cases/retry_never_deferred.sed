s/^  assign retry_deferred = stat_refused \&\& (\&refusal_count);$/  assign retry_deferred = 1'b0;/
