/^ sg13g2_sdf[a-z0-9_]* \\u_peak_finder\.state\[1\]\$/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
