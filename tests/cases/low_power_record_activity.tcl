set "::so::activity(enable)" {1.6e+07 0.25}
set "::so::activity(data)" {4.0e+07 0.5}
set "::so::activity(hold.X)" {1.2e+07 0.5}
set "::so::activity(bit_q.Q)" {1.2e+07 0.5}
set "::so::activity(clk)" {3.2e+08 0.5}
