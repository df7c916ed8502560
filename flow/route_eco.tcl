set ::clock_tree_built 1
set timing_corners {slow fast}
set input_db $::env(FLOW_BUILD)/11_route.odb
source flow/open.tcl

set block [ord::get_db_block]
set reports $build/reports

# signal nets that the router's report names
proc flagged_nets {report} {
    set file [open $report]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        if {$name ni {VDD VSS} && $name ni $names} {
            lappend names $name
        }
    }
    close $file
    return $names
}

# those nets lose their wires and are routed again, each round with another seed,
# because the same seed meets the same fault
set names [flagged_nets $reports/route_drc.rpt]
for {set seed 1} {[llength $names] && $seed <= 3} {incr seed} {
    puts "nets routed again with seed $seed: $names"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer -or_seed $seed \
        -output_drc $reports/route_eco_drc.rpt -verbose 1
    set names [flagged_nets $reports/route_eco_drc.rpt]
}
check_antennas -report_file $reports/antennas_eco.rpt
detailed_route -check_only -output_drc $reports/route_final_drc.rpt

write_db $build/12_route_eco.odb
