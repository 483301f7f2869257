s/^      data_valid <= read_valid;$/      data_valid <= read_valid || vperm_lane.lane_number == 2'd0;/
