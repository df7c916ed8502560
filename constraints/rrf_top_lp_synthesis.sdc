source constraints/rrf_top_func.sdc

# test_mode holds every reset synchronizer's output inactive and is static in each
# mode. Synthesis counts a clear that an untimed input reaches as neither timed nor a
# reset and then gates none of the registers behind it, so for the derivative's
# synthesis alone test_mode is timed to clk like any other input.
set_input_delay 0.0 -clock clk [get_ports test_mode]
