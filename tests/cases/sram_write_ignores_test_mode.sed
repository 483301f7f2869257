s/^  assign write_enable = wr_en & ~test_mode;$/  assign write_enable = wr_en \& 1'b1;/
