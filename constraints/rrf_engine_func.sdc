create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test overrides are off in functional mode
set_case_analysis 0 [get_ports test_mode]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# a tenth of the functional period, inside the cells' closely characterized range
set_max_transition 0.625 [current_design]

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/rrf_engine_ports.sdc
