create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# every flop shifts its chain in this mode
set_case_analysis 1 [get_ports scan_en]
# clock gates pass the clock and resets are held off while testing
set_case_analysis 1 [get_ports test_mode]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# a tenth of the functional period, inside the cells' closely characterized range
set_max_transition 0.625 [current_design]

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/rrf_top_ports.sdc
