s/^  assign request_next = retry_valid || (|group_any) || repeat_issued || repeat_request;$/  assign request_next = retry_valid || (|group_any);/
