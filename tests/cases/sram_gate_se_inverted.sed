s/^    \.SE   (scan_en),$/    .SE   (~scan_en),/
