create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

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

source constraints/rrf_top_ports.sdc

# the scan ports carry nothing in functional mode, and shift mode times them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
