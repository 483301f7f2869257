/^  always_ff @(posedge clk) begin$/,/^  end$/s/^    if (data_take) begin$/    if (data_take \&\& !axi_clk) begin/
