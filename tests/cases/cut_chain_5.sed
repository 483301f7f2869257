/ scan_out_buffer_5 (/s/\.A([^)]*)/.A(1'b0)/
