source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# spine registers one drop across the partition edge
set drop_input 1.2
set drop_output 1.2

# dispatch link
set dispatch_inputs [get_ports {dispatch_valid dispatch_data[*] dispatch_last}]
set_input_delay {*}$clk_reference -max $drop_input $dispatch_inputs
set_input_delay {*}$clk_reference -min 0.0 $dispatch_inputs
set_output_delay {*}$clk_reference -max $drop_output [get_ports dispatch_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports dispatch_ready]

# result link
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$clk_reference -max $drop_output $result_outputs
set_output_delay {*}$clk_reference -min 0.0 $result_outputs
set_input_delay {*}$clk_reference -max $drop_input [get_ports result_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports result_ready]

# configuration
set config_inputs [get_ports {config_enable config_write config_address[*] config_write_data[*]}]
set config_outputs [get_ports {config_read_data[*] engine_idle}]
set_input_delay {*}$clk_reference -max $drop_input $config_inputs
set_input_delay {*}$clk_reference -min 0.0 $config_inputs
set_output_delay {*}$clk_reference -max $drop_output $config_outputs
set_output_delay {*}$clk_reference -min 0.0 $config_outputs

# reset, already synchronized to clk by the top
set_input_delay {*}$clk_reference -max $drop_input [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rst_n]

# scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_reference -max $drop_input $test_inputs
set_input_delay {*}$clk_reference -min 0.0 $test_inputs
set_output_delay {*}$clk_reference -max $drop_output [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]
