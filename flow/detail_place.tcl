set input_db $::env(FLOW_BUILD)/7_scan_stitch.odb
source flow/open.tcl

# clock gates whose registers lie far apart get clones beside them
if {$gate_clone_spread > 0} {
    source flow/gate_clones.tcl
    file mkdir $build/reports
    clone_gates $scan_gate_masters $gate_clone_spread $build/reports/gate_clones.rpt
}

# a buffer at every port that switches, and a tree on the scan enable
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
report_failing_paths -format tsv -file $reports/placed_failing.tsv
set summary [open $reports/placed_summary.rpt w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_ns [format %.3f [sta::worst_slack -min]]"
close $summary
report_design_area

write_db $build/8_placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
