/^      writeback_valid <= '0;$/d
