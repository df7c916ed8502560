set ::clock_tree_built 1
set timing_corners {slow fast}
set input_db $::env(FLOW_BUILD)/12_route_eco.odb
source flow/open.tcl
source flow/parasitics.tcl
source flow/clock_figures.tcl

# the sign-off layout, written before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

load_parasitics
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_failing_paths -format tsv -file $reports/final_failing.tsv
set summary [open $reports/final_summary.rpt w]
foreach corner $timing_corners {
    puts $summary "wns_ns $corner [format %.3f [sta::worst_slack -max -scene $corner]]"
    puts $summary "hold_ns $corner [format %.3f [sta::worst_slack -min -scene $corner]]"
}
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $summary
# the routed leads are judged by the flat timing check, which reads the parasitics
# as sign-off does, so they are only reported here
set outside [clock_figures $reports/final_clock.rpt]
if {[llength $outside]} {
    puts "SRAM clock leads more than half the window from their aim: $outside"
}
report_design_area
