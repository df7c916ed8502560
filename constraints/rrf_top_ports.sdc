source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# hit stream, west edge
set hit_inputs [get_ports {s_hit_tvalid s_hit_tdata[*] s_hit_tkeep[*] s_hit_tlast}]
set_input_delay {*}$clk_reference -max 2.5 $hit_inputs
set_input_delay {*}$clk_reference -min 0.0 $hit_inputs
set_output_delay {*}$clk_reference -max 2.5 [get_ports s_hit_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports s_hit_tready]

# seed stream, north edge
set seed_inputs [get_ports {s_seed_tvalid s_seed_tdata[*] s_seed_tlast}]
set_input_delay {*}$clk_reference -max 2.8 $seed_inputs
set_input_delay {*}$clk_reference -min 0.0 $seed_inputs
set_output_delay {*}$clk_reference -max 2.8 [get_ports s_seed_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports s_seed_tready]

# result stream, east edge
set result_outputs [get_ports {m_result_tvalid m_result_tdata[*] m_result_tlast}]
set_output_delay {*}$clk_reference -max 3.4 $result_outputs
set_output_delay {*}$clk_reference -min 0.0 $result_outputs
set_input_delay {*}$clk_reference -max 3.4 [get_ports m_result_tready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports m_result_tready]

# configuration, APB on pclk
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_reference -max 11.0 $apb_inputs
set_input_delay {*}$pclk_reference -min 0.0 $apb_inputs
set_output_delay {*}$pclk_reference -max 11.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0 $apb_outputs

# scan, chains 0 to 18 on clk and chain 19 on pclk
set test_budget 2.5
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_test_inputs [get_ports $clk_scan_inputs]
set clk_test_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$clk_reference -max $test_budget $clk_test_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_reference -max $test_budget $clk_test_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_test_outputs
set_input_delay {*}$pclk_reference -max $test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_reference -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_reference -min 0.0 [get_ports {scan_out[19]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_reference -max $test_budget $test_controls
set_input_delay {*}$clk_reference -min 0.0 $test_controls
set_input_delay {*}$pclk_reference -max $test_budget -add_delay $test_controls
set_input_delay {*}$pclk_reference -min 0.0 -add_delay $test_controls

# resets assert asynchronously and are released through synchronizers, so the
# ports only need a bounded delay to the synchronizer flops
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# configuration accesses cross in a four-phase handshake whose held fields stay
# stable until the synchronized request arrives, so the crossing only needs a bound
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
