set ::clock_tree_built 1
set timing_corners {slow fast}
set input_db $::env(FLOW_BUILD)/11_route.odb
source flow/open.tcl
source flow/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
proc clean_route {report} {
    global block route_top_layer reports
    set names [flagged_nets $report]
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
}

clean_route $reports/route_drc.rpt

# the next drive strength of a cell's family, if the library has one that may be used
proc stronger {lib_cell} {
    global dont_use_cells
    if {![regexp {^(.*)_(\d+)$} [get_name $lib_cell] -> family size]} {
        return ""
    }
    set best ""
    foreach candidate [get_lib_cells ${family}_*] {
        set name [get_name $candidate]
        if {![regexp "^${family}_(\\d+)$" $name -> other] || $other <= $size || $name in $dont_use_cells} continue
        if {$best eq "" || $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

# each driver gets the next size of its cell, or a buffer beside it where the library
# has no larger size; registers and macros always get the buffer, because a larger
# register did not fit beside its locked neighbours. Returns the nets whose pins
# change or move
proc mend {pins} {
    global block dbu eco_buffer resized
    set nets {}
    set done {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name in $done} continue
        lappend done $name
        set slew [get_property $pin slew_max]
        set net [get_nets -of_objects $pin]
        set load [expr {[get_property $net capacitance] * 1000}]
        set master [get_property $cell ref_name]
        set larger ""
        if {![get_property $cell is_macro] && ![get_property $cell is_sequential]} {
            set larger [stronger [get_property $cell liberty_cell]]
        }
        if {$larger ne ""} {
            # a clock buffer over its transition limit is resized too; its dont_touch
            # holds it against the other repairs
            set inst [$block findInst $name]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $name $larger
            $inst setDoNotTouch $held
            lappend resized $name
            foreach cell_pin [get_pins -of_objects $cell] {
                if {[llength [get_nets -quiet -of_objects $cell_pin]]} {
                    lappend nets [get_full_name [get_nets -of_objects $cell_pin]]
                }
            }
            puts "timing eco: $name $master to $larger, [format %.3f $slew] ns, [format %.1f $load] fF"
        } else {
            lassign [[$block findInst $name] getLocation] x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            set buffer [insert_buffer -buffer_cell $eco_buffer -net $net -location $location \
                -buffer_name eco_buffer -net_name eco_net]
            puts "timing eco: [get_full_name $buffer] after $name ($master), [format %.3f $slew] ns, [format %.1f $load] fF"
            foreach buffer_pin [get_pins -of_objects $buffer] {
                lappend nets [get_full_name [get_nets -of_objects $buffer_pin]]
            }
        }
        lappend nets [get_full_name $net]
    }
    return [lsort -unique $nets]
}

# slow combinational outputs on paths under the setup margin
proc late_drivers {} {
    global eco_setup_margin eco_slew
    set pins {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin slew_max] < $eco_slew || [get_property $cell is_sequential]
                || [get_property $cell is_macro]} continue
            # the clock tree's own buffers, held by dont_touch, stay as built
            if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
            lappend pins $pin
        }
    }
    return $pins
}

# drivers of the nets that break a transition limit at the slow corner
proc overloaded_drivers {} {
    global build
    set handle [open $build/parasitics/slow_slew.rpt]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports $name]
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"] {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# inputs that drive a net over its transition limit: a port has no cell to resize, so
# a buffer one size above the ECO's goes beside the pin and drives the long wire
proc overloaded_ports {} {
    global build
    set handle [open $build/parasitics/slow_slew.rpt]
    set text [read $handle]
    close $handle
    set ports {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports $name]
        }
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects $object]] {
            if {[get_property $port direction] eq "input" && [get_full_name $port] ni $ports} {
                lappend ports [get_full_name $port]
            }
        }
    }
    return $ports
}

# a buffer beside each such input's pin; returns the nets whose pins change
proc buffer_ports {ports} {
    global block dbu eco_buffer
    set nets {}
    foreach name $ports {
        set cell [stronger [lindex [get_lib_cells $eco_buffer] 0]]
        set box [[$block findBTerm $name] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set net [get_nets -of_objects [get_ports $name]]
        set buffer [insert_buffer -buffer_cell $cell -net $net -location $location \
            -buffer_name eco_buffer -net_name eco_net]
        puts "timing eco: [get_full_name $buffer] ($cell) after port $name"
        foreach buffer_pin [get_pins -of_objects $buffer] {
            lappend nets [get_full_name [get_nets -of_objects $buffer_pin]]
        }
    }
    return [lsort -unique $nets]
}

# rounds of edits on late paths and on nets over their transition limit, each placed,
# routed and extracted again, until they keep the margin on sign-off's parasitics
set summary [open $reports/timing_eco.rpt w]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    load_parasitics
    set late [late_drivers]
    set overloaded [overloaded_drivers]
    set ports [overloaded_ports]
    puts $summary "round $round: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns,\
        [llength $late] slow outputs on late paths, [llength $overloaded] drivers over a transition limit"
    if {[llength $ports]} {
        puts $summary "round $round: [llength $ports] inputs over a transition limit: $ports"
    }
    if {![llength $late] && ![llength $overloaded] && ![llength $ports]} break

    remove_fillers
    global_route -start_incremental
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    set resized {}
    set nets [lsort -unique [concat [mend [concat $late $overloaded]] [buffer_ports $ports]]]
    puts $summary "round $round: [llength $resized] cells resized, [llength $nets] nets changed"

    # only the new and resized cells move
    set fixed [lmap inst $placed {expr {[$inst getName] in $resized ? [continue] : $inst}}]
    foreach inst $fixed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }

    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer \
        -output_drc $reports/route_timing_drc.rpt -verbose 1
    clean_route $reports/route_timing_drc.rpt

    filler_placement $fill_cells
    global_connect
    if {![llength $nets]} break
}
if {$round > $eco_rounds} {
    load_parasitics
    puts $summary "after round $eco_rounds: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/timing_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/timing_eco_hold.rpt

check_placement
check_antennas -report_file $reports/antennas_eco.rpt
detailed_route -check_only -output_drc $reports/route_final_drc.rpt

write_db $build/12_route_eco.odb
