/^ sg13g2_[a-z0-9_]* \\u_peak_finder\.state\[[0-9]*\]\$/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
