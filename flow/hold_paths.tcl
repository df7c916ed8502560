source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report $::env(HOLD_REPORT)
set slack_limit $::env(HOLD_SLACK_MAX)
file delete $report

# both levels flat, each partition with the partition's parasitics
lassign [dict get $corner_libs $corner] cell_lib macro_lib
set engine_spef $::env(CHECK_ENGINE_PARASITICS)/$corner.spef
set top_spef $::env(CHECK_TOP_PARASITICS)/$corner.spef
foreach path [list $::env(CHECK_ENGINE_NETLIST) $::env(CHECK_TOP_NETLIST) $engine_spef $top_spef] {
    if {![file exists $path]} {
        error "$path is missing"
    }
}
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
read_verilog $::env(CHECK_ENGINE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier rrf_top

set partitions [get_cells -filter "ref_name == $engine_master" *]
if {[llength $partitions] != 4} {
    error "[llength $partitions] partitions in the top's netlist"
}
read_spef $top_spef
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $engine_spef
}

# constraints after the parasitics, since the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/rrf_top_$mode.sdc
set_propagated_clock [all_clocks]

# the worst hold path to every endpoint under the limit
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit \
    -sort_by_slack -digits 4 > $report
puts "hold paths at $corner, $mode, under $slack_limit ns: [llength [find_timing_paths -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]], worst [sta::worst_slack -min] ns"
