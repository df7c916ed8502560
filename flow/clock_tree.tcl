set timing_corners {slow fast}
set input_db $::env(FLOW_BUILD)/8_placed.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree while it is built, and return on an earlier tap
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout -max_skew $clock_skew \
    -max_sink_slew $clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

source flow/clock_figures.tcl

proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# taps: the outputs of the tree's buffers, found from the clock port
proc tree_taps {} {
    global block clock_buffers clock_fanout
    set taps {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_buffers
                || [string match sram_clock* [$inst getName]]} continue
            set output [$inst findITerm X]
            lappend pending [$output getNet]

            # a buffer that already drives the fanout limit takes no SRAM branch
            set loads [llength [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
            if {$loads < $clock_fanout} {
                lappend taps [list [$output getNet] [arrival [$inst getName]/X] {*}[centre [$inst getBBox]]]
            }
        }
    }
    return $taps
}

# the buffer size that brings an SRAM's lead nearest its aim; a size that leaves the
# pin's slew over its bound counts as missing the aim by a whole nanosecond
proc tune {buffer pin} {
    global sram_clock_buffers sram_lead sram_clock_slew
    set registers [mean_clock_arrival clk slow]
    set best {}
    foreach cell $sram_clock_buffers {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set lead [expr {$registers - [arrival $pin]}]
        set miss [expr {abs($lead - $sram_lead)}]
        if {[get_property [get_pins $pin] slew_max] > $sram_clock_slew} {
            set miss [expr {$miss + 1.0}]
            set lead [expr {$lead + 1.0}]
        }
        if {$best eq "" || $miss < abs([lindex $best 1] - $sram_lead)} {
            set best [list $cell $lead]
        }
    }
    replace_cell $buffer [lindex $best 0]
    return $best
}

# an SRAM clock pin gets a buffer of its own, fed from the tap whose arrival gives
# the lead. The buffer stands either at the pin or beside the tap, where its size
# sets how fast the long wire to the pin is. A first guess ranks the taps by
# 0.15 ns a buffer and 0.2 ns a millimetre, and the best of the first eight is
# kept; a pin that one buffer leaves off its aim tries two in a row.
proc branch {name location depth} {
    global sram_clock_buffers
    set chain {}
    for {set step 0} {$step < $depth} {incr step} {
        lappend chain [insert_buffer -buffer_cell [lindex $sram_clock_buffers 1] -load_pins [list $name] \
            -location $location -buffer_name sram_clock -net_name sram_clock]
    }
    return $chain
}

proc hang {sram taps} {
    global sram_lead lead_tolerance clock_fanout
    set pin [$sram findITerm A_CLK]
    set at_pin [centre [$pin getBBox]]
    lassign $at_pin pin_x pin_y
    set name [$sram getName]/A_CLK
    set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
    set ranked [lsort -real -index 0 [lmap tap $taps {
        lassign $tap net time x y
        set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        list [expr {abs($time + 0.15 + 0.0002 * $reach - $target)}] $net [list $x $y]
    }]]
    set best {}
    foreach depth {1 2} {
        set tried 0
        foreach candidate $ranked {
            lassign $candidate guess net at_tap
            if {[llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]] >= $clock_fanout} {
                continue
            }
            if {[incr tried] > 8} break
            foreach location [list $at_pin $at_tap] {
                $pin connect $net
                set chain [branch $name $location $depth]
                lassign [tune [lindex $chain 0] $name] cell lead
                remove_buffers $chain
                $pin disconnect
                if {$best eq "" || abs($lead - $sram_lead) < abs([lindex $best 0] - $sram_lead)} {
                    set best [list $lead $net $location $depth]
                }
            }
        }
        if {abs([lindex $best 0] - $sram_lead) <= $lead_tolerance} break
    }
    lassign $best lead net location depth
    $pin connect $net
    set chain [branch $name $location $depth]
    puts "SRAM clock $name: tap [$net getName], $depth buffers at $location"
    return [list $chain $name $sram]
}

# sizes again with every SRAM on its tap; returns the SRAMs further than the
# tolerance from the aim, which is kept tighter than the window at first because
# the repairs move the registers' mean by some 0.04 ns
proc tune_all {tolerance} {
    global sram_buffers sram_lead
    set outside {}
    foreach {chain name sram} $sram_buffers {
        lassign [tune [lindex $chain 0] $name] cell lead
        puts "SRAM clock $name: $cell, lead [format %.3f $lead] ns"
        if {abs($lead - $sram_lead) > $tolerance} {
            lappend outside $chain $name $sram $lead
        }
    }
    return $outside
}

set lead_tolerance 0.025
set sram_buffers {}
set taps [tree_taps]
foreach sram $srams {
    lappend sram_buffers {*}[hang $sram $taps]
}
set outside [tune_all $lead_tolerance]

# where even the root's net leaves an SRAM short of its lead, the registers' tree
# starts one buffer later, behind the SRAM branches; that buffer's size is chosen
# for the SRAMs on the root, and the others are hung again
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
        set root [[[$iterm getInst] findITerm X] getNet]
    }
}
proc on_root {chain} {
    global block root
    set first [$block findInst [get_full_name [lindex $chain 0]]]
    expr {[[[$first findITerm A] getNet] getName] eq [$root getName]}
}
set short {}
foreach {chain name sram lead} $outside {
    if {$lead < $sram_lead && [on_root $chain]} {
        lappend short $name
    }
}
if {[llength $short]} {
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [string match sram_clock* [[$iterm getInst] getName]]} continue
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set stage [insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins $loads -buffer_name clock_delay \
        -net_name clock_delay]
    puts "register tree delayed by a buffer stage on [$root getName] for $short"
    set best {}
    foreach cell $clock_buffers {
        replace_cell $stage $cell
        estimate_parasitics -placement
        set registers [mean_clock_arrival clk slow]
        set worst 0.0
        foreach {chain name sram} $sram_buffers {
            if {[on_root $chain]} {
                set worst [expr {max($worst, abs($registers - [arrival $name] - $sram_lead))}]
            }
        }
        if {$best eq "" || $worst < [lindex $best 1]} {
            set best [list $cell $worst]
        }
    }
    replace_cell $stage [lindex $best 0]
    puts "delay stage [lindex $best 0]"
    estimate_parasitics -placement
    set outside [tune_all $lead_tolerance]
}

# SRAMs still off their aim get a new tap, and all get their sizes again
proc hang_again {outside} {
    global sram_buffers
    set taps [tree_taps]
    foreach {chain name sram lead} $outside {
        remove_buffers $chain
        [$sram findITerm A_CLK] disconnect
        set index [lsearch -exact $sram_buffers $chain]
        set sram_buffers [lreplace $sram_buffers $index [expr {$index + 2}] {*}[hang $sram $taps]]
    }
    detailed_placement
    tune_all $::lead_tolerance
}
set outside [hang_again $outside]
foreach {chain name sram} $sram_buffers {
    set_dont_touch $chain
}

# constraints again, now with the built tree
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$keep_port_buffers
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_barred
detailed_placement
foreach {chain name sram} $sram_buffers {
    unset_dont_touch $chain
}
set outside [tune_all $lead_tolerance]
for {set round 0} {$round < 2 && [llength $outside]} {incr round} {
    set outside [hang_again $outside]
}
foreach {chain name sram} $sram_buffers {
    set_dont_touch $chain
}
detailed_placement
check_placement
estimate_parasitics -placement

# tree figures
set reports $build/reports
file mkdir $reports
set outside [clock_figures $reports/clock_tree.rpt]
report_cts -out_file $reports/cts.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
if {[llength $outside]} {
    error "SRAM clock leads out of their window: $outside"
}

write_db $build/9_clock_tree.odb
