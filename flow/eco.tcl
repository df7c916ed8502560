source flow/settings.tcl
source flow/eco_kit.tcl

# frozen master and place of every instance
proc instance_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# instances that are new, or have another master or place than before
proc changed_since {before} {
    set changed {}
    dict for {name state} [instance_state] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# signal nets on the given instances
proc nets_of {names} {
    set nets {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# signal nets with two or more pins and no wires, such as those whose wires a repair
# took away and then undid its change
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# the next size of a cell's family that may be used
proc stronger {master} {
    global banned_cells dont_use_cells
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        return ""
    }
    set best ""
    foreach candidate [get_lib_cells */${family}_*] {
        set name [get_name $candidate]
        if {![regexp "^${family}_(\\d+)\$" $name -> other] || $other <= $size
            || $name in $banned_cells || $name in $dont_use_cells} continue
        if {$best eq "" || $other < $best_size} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

# each net that sign-off's timer reads over its transition limit gets the next size
# of its driver, or a buffer beside a driver that has none
proc mend_slews {pins} {
    global eco_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set done {}
    foreach name $pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver] || [get_full_name $net] in $done} continue
        lappend done [get_full_name $net]
        set cell [get_cells -of_objects $driver]
        set larger [stronger [get_property $cell ref_name]]
        if {$larger ne ""} {
            replace_cell [get_full_name $cell] $larger
        } else {
            lassign [[$block findInst [get_full_name $cell]] getLocation] x y
            insert_buffer -buffer_cell $eco_buffer -net $net -location [list [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]] -buffer_name eco_slew -net_name eco_slew_net
        }
    }
    return [llength $done]
}

# nets that the router's report names, other than the supplies
proc flagged_nets {report} {
    set handle [open $report]
    set names [lsort -unique [regsub -all {net:} [regexp -all -inline {net:\S+} [read $handle]] {}]]
    close $handle
    return [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
}

# each round takes the flagged nets' wires away and routes them again with another
# seed, since the same seed meets the same fault
proc clean_route {report} {
    global block route_top_layer reports
    set names [flagged_nets $report]
    for {set seed 1} {[llength $names] && $seed <= 3} {incr seed} {
        puts "flagged nets routed again with seed $seed: [llength $names]"
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer -or_seed $seed \
            -output_drc $reports/eco_clean_drc.rpt -verbose 1
        set names [flagged_nets $reports/eco_clean_drc.rpt]
    }
}

# the changed instances are legalized with every other cell locked, and the nets on
# them lose their wires and are routed again
proc place_and_route {changed round} {
    global block route_top_layer reports fill_cells
    set movable [dict create]
    foreach name $changed {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -report_file_name $reports/eco_place_$round.rpt
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets [lsort -unique [concat [nets_of $changed] [unwired_nets]]]
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer \
        -output_drc $reports/eco_route_$round.rpt -verbose 1
    clean_route $reports/eco_route_$round.rpt
    filler_placement $fill_cells
    global_connect
    return [llength $nets]
}

set corners {slow fast}
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
open_level $kit/lef $kit/lib $build/final.odb $corners
set block [ord::get_db_block]
set db [ord::get_db]

# read_db keeps the abstract that the frozen database holds, so the eco partition's
# abstract comes in as a library of its own under another file name, and every
# instance of the partition takes it
if {$level eq "rrf_top"} {
    set abstract_copy $out/${engine_master}_eco.lef
    file copy -force $engine_views/$engine_master.lef $abstract_copy
    read_lef -library $abstract_copy
    set abstract [[$db findLib ${engine_master}_eco] findMaster $engine_master]
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $engine_master} {
            $inst swapMaster $abstract
            incr placed
        }
    }
    if {!$placed} {
        error "no instance of $engine_master takes the eco abstract"
    }
    puts "eco partition abstract in $placed places"
}

set frozen [instance_state]
set log [open $reports/eco.rpt w]

# every banned instance at its replacement, in place
dict for {master insts} [banned_instances] {
    set larger [replacement $master]
    foreach inst $insts {
        $inst swapMaster [$db findMaster $larger]
    }
    puts $log "swap: [llength $insts] $master to $larger"
}

# the frozen synthesized netlist with the same swaps, since sign-off compares the
# layout with it and the updated kit gives the banned masters no function
set handle [open $build/synth.v]
set netlist [read $handle]
close $handle
foreach master $banned_cells {
    regsub -all "\\m$master\\M" $netlist [replacement $master] netlist
}
set handle [open $out/synth.v w]
puts $handle "// generated by flow/eco.tcl from $build/synth.v, banned masters swapped"
puts -nonewline $handle $netlist
close $handle
unset netlist

# estimates for new wires until the next extraction
set timing_corners $corners
source flow/rc.tcl
set_dont_use [concat $dont_use_cells $banned_cells]
set_opt_config -keep_logic 1

remove_fillers
global_route -start_incremental
set changed [changed_since $frozen]
set nets [place_and_route $changed swap]
puts $log "swap: [llength $changed] instances placed again, $nets nets routed again"

load_parasitics $out/parasitics $corners $kit/lef/sg13g2_stdcell.lef $kit/lib
foreach line [timing_summary swapped $corners $out/parasitics] {
    puts $log $line
}
flush $log

# repair on sign-off's parasitics, with hold cells of buf_2 and up, until a round
# changes nothing
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [instance_state]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves {*}$keep_logic \
        {*}$keep_port_buffers
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    puts $log "round $round: [mend_slews [slow_slews $out/parasitics]] nets mended for sign-off's slew"
    set changed [changed_since $before]
    puts $log "round $round: [llength $changed] instances added or changed, [llength [unwired_nets]] nets without wires"
    if {![llength $changed] && ![llength [unwired_nets]]} {
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        break
    }
    set nets [place_and_route $changed $round]
    puts $log "round $round: $nets nets routed again"
    load_parasitics $out/parasitics $corners $kit/lef/sg13g2_stdcell.lef $kit/lib
    foreach line [timing_summary "round $round" $corners $out/parasitics] {
        puts $log $line
    }
    flush $log
}

# SRAM clock leads. The raised capacitance slows the registers' deeper tree more than
# an SRAM's own short branch, which put some leads past the window, so the buffer at
# such a clock pin takes the size that brings its lead nearest the window's middle,
# with a second buffer where even the smallest leaves it long and both then sized. The sizes step the
# lead by up to 0.1 ns, so the aim is the specification's window of 0.7 to 0.8 ns
# less 0.02 ns at the low end, which the reroute after the change may use, and 0.04 ns
# at the high end, since metal fill slows the registers' long clock wires more than an
# SRAM's short branch (runs/fill_timing.rst).
source flow/clock_figures.tcl
set eco_lead_window {0.72 0.76}
proc sram_registers {sram} {
    set inputs [lmap pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
        expr {[regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [get_property $pin lib_pin_name]] ? $pin : [continue]}
    }]
    set outputs [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat -trace_arcs all] {
        if {[get_property $pin is_register_clock]} {
            lappend registers [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
        set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1 && [get_full_name [get_property $pin instance]] ne $sram} {
            lappend registers [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $registers]
}
proc lead_of {sram registers} {
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [arrival $register]}]
    }
    expr {$sum / [llength $registers] - [arrival $sram/A_CLK]}
}
proc best_size {buffer sram registers} {
    global sram_clock_buffers eco_lead_window
    set middle [expr {([lindex $eco_lead_window 0] + [lindex $eco_lead_window 1]) / 2}]
    set best {}
    foreach cell $sram_clock_buffers {
        replace_cell $buffer $cell
        set lead [lead_of $sram $registers]
        if {$best eq "" || abs($lead - $middle) < abs([lindex $best 1] - $middle)} {
            set best [list $cell $lead]
        }
    }
    replace_cell $buffer [lindex $best 0]
    return [lindex $best 1]
}
proc trim_leads {} {
    global sram_master eco_lead_window log
    lassign $eco_lead_window low high
    set trimmed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set sram [$inst getName]
        set registers [sram_registers $sram]
        set lead [lead_of $sram $registers]
        if {$lead <= $high} continue
        set net [get_nets -of_objects [get_pins $sram/A_CLK]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set buffer [get_full_name $driver]
        unset_dont_touch $driver
        set trimmed_lead [best_size $buffer $sram $registers]
        lappend trimmed $buffer
        if {$trimmed_lead > $high} {
            set location [[[ord::get_db_block] findITerm $sram/A_CLK] getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set added [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $sram/A_CLK] \
                -location [list [expr {double([$location xMin]) / $dbu}] [expr {double([$location yMin]) / $dbu}]] \
                -buffer_name eco_sram_clock -net_name eco_sram_clock_net]
            set added [get_full_name $added]
            lappend trimmed $added

            # one buffer adds more than the window, so both are sized in turn
            foreach stage [list $added $buffer $added] {
                set trimmed_lead [best_size $stage $sram $registers]
            }
        }
        set_dont_touch [get_cells $trimmed]
        puts $log [format "sram lead %s: %.3f to %.3f ns" $sram $lead $trimmed_lead]
    }
    return $trimmed
}

remove_fillers
global_route -start_incremental
set before [instance_state]
set trimmed [trim_leads]
set changed [changed_since $before]
if {[llength $changed]} {
    set nets [place_and_route $changed leads]
    puts $log "leads: [llength $trimmed] SRAM clock buffers sized or added, $nets nets routed again"
    load_parasitics $out/parasitics $corners $kit/lef/sg13g2_stdcell.lef $kit/lib
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set sram [$inst getName]
            puts $log [format "sram lead %s after routing: %.3f ns" $sram [lead_of $sram [sram_registers $sram]]]
        }
    }
} else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
}

foreach line [timing_summary repaired $corners $out/parasitics] {
    puts $log $line
}
set left [banned_instances]
puts $log "banned instances left: [llength [concat {*}[dict values $left]]]"
close $log

# a last look for faults that the rounds left, such as a net whose wires a repair
# took away without a change of cells
detailed_route -check_only -output_drc $reports/eco_check_drc.rpt
clean_route $reports/eco_check_drc.rpt

write_db $out/repaired.odb
