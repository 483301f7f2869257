/^  \/\/ REQUEST AND RETURN PIPELINE$/,/^    if (!rst_q) begin$/ s/^    if (!rst_q) begin$/    if (1'b0) begin/
