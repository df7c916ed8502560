source flow/settings.tcl

set failures 0
proc judge {item passed detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
# the placed level, or a layout named by FLOW_CHECK_DEF
set def $build/placed.def
if {[info exists ::env(FLOW_CHECK_DEF)]} {
    set def $::env(FLOW_CHECK_DEF)
}
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# settings against the specification
judge settings/utilization [expr {$target_utilization == 0.62}] "starting utilization $target_utilization"
judge settings/chain_length [expr {$max_chain_length <= 3000}] "longest chain $max_chain_length flops"
if {$level eq "rrf_engine"} {
    judge settings/layers [expr {$signal_layers eq "Metal2-Metal5"}] "signal layers $signal_layers"
} else {
    judge settings/layers [expr {$signal_layers eq "Metal2-TopMetal1"}] "signal layers $signal_layers"
}

# area by kind
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } elseif {[$master getName] eq $engine_master} {
        set partition_area [expr {$partition_area + $area}]
        lappend partitions $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set own_core [expr {$die_width * $die_height - $partition_area}]
set utilization [expr {($cell_area + $sram_area) / $own_core}]
judge utilization [expr {$utilization >= 0.61 && $utilization <= 0.72}] \
    [format "%.1f%% of the level's own area after placement, started at 62%%" [expr {100 * $utilization}]]

# no macro turned by 90 degrees
set upright {R0 MX MY R180}
foreach inst [concat $srams $partitions] {
    judge orientation/[$inst getName] [expr {[$inst getOrient] in $upright}] [$inst getOrient]
}

# keep-outs: no cell inside a macro's halo
proc box_of {inst {margin 0.0}} {
    global dbu
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu - $margin}] [expr {[$box yMin] / $dbu - $margin}] \
        [expr {[$box xMax] / $dbu + $margin}] [expr {[$box yMax] / $dbu + $margin}]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}
set keep_outs [lmap inst $srams {box_of $inst [expr {$macro_halo - 0.01}]}]
foreach inst $partitions {
    lappend keep_outs [box_of $inst]
}
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend intruders "[$inst getName] (unplaced)"
        continue
    }
    set box [box_of $inst]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside macro halos or partitions [lrange $intruders 0 4]"

# every SRAM crossed by Metal5 VDD straps over both of its supply bands, whose
# pins lie between 4.26 um and 412.38 um
set vdd_straps {}
set vdd [$block findNet VDD]
judge supply_net [expr {$vdd ne "NULL"}] "VDD is [expr {$vdd eq "NULL" ? "missing" : "present"}]"
foreach swire [expr {$vdd eq "NULL" ? {} : [$vdd getSWires]}] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
            lappend vdd_straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
                [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
        }
    }
}
foreach inst $srams {
    lassign [box_of $inst] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    if {[$inst getOrient] in {R0 MY}} {
        set bands [list [list $y0 [expr {$y0 + 38.825}]] [list [expr {$y0 + 45.465}] $y1]]
    } else {
        set bands [list [list [expr {$y1 - 38.825}] $y1] [list $y0 [expr {$y1 - 45.465}]]]
    }
    set covered 0
    foreach band $bands {
        lassign $band low high
        foreach strap $vdd_straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy0 >= $low && $sy1 <= $high && $sx0 <= $x0 + 5 && $sx1 >= $x1 - 5} {
                incr covered
                break
            }
        }
    }
    judge sram_straps/[$inst getName] [expr {$covered == 2}] "$covered of 2 supply bands crossed by a Metal5 VDD strap"
}

# pins by edge
proc edge_of {bterm} {
    global dbu die_width die_height
    set box [$bterm getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$y1 >= $die_height - 0.01} { return north }
    if {$y0 <= 0.01} { return south }
    if {$x0 <= 0.01} { return west }
    if {$x1 >= $die_width - 0.01} { return east }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "rrf_engine"} {
        set wanted north
    } elseif {[string match s_hit_* $name]} {
        set wanted west
    } elseif {[string match m_result_* $name]} {
        set wanted east
    } elseif {[string match s_seed_* $name]} {
        set wanted north
    } else {
        set wanted south
    }
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, not $wanted"
    }
}
judge pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# layers of the pins and the grid
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $signal_layers -] lowest highest
set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set index [lsearch $layer_order [[$box getTechLayer] getName]]
            if {$index < [lsearch $layer_order $lowest] || $index > [lsearch $layer_order $highest]} {
                lappend stray "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
judge layers/pins [expr {[llength $stray] == 0}] "[llength $stray] signal pins outside $signal_layers [lrange $stray 0 4]"
set supply_layers {}
set wide_topmetal2 0
set topmetal1_over_partitions 0
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set supply_layers $layer 1
            if {$layer eq "TopMetal2" && min([$wire getDX], [$wire getDY]) > 5.0 * $dbu} {
                incr wide_topmetal2
            }
            if {$layer eq "TopMetal1"} {
                set box [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
                    [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
                foreach inst $partitions {
                    if {[overlaps $box [box_of $inst]]} {
                        incr topmetal1_over_partitions
                    }
                }
            }
        }
    }
}
if {$level eq "rrf_engine"} {
    judge layers/grid [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers TopMetal1] \
        && [dict exists $supply_layers Metal5]}] "supply on [lsort [dict keys $supply_layers]]"
} else {
    judge layers/grid [expr {[dict exists $supply_layers TopMetal2] && $wide_topmetal2 == 0 \
        && $topmetal1_over_partitions == 0}] \
        "supply on [lsort [dict keys $supply_layers]], $wide_topmetal2 TopMetal2 lines over 5 um wide, $topmetal1_over_partitions TopMetal1 shapes over partitions"
}

# outline and partitions
if {$level eq "rrf_top"} {
    set ratio [expr {$die_width / $die_height}]
    judge outline/aspect [expr {abs($ratio - 1.5) <= 0.03}] [format "%.1f x %.1f um, %.3f:1" $die_width $die_height $ratio]
    judge outline/area [expr {$die_width * $die_height <= 7.0e6}] [format "%.3f mm2" [expr {$die_width * $die_height / 1e6}]]
    judge partitions/count [expr {[llength $partitions] == 4}] "[llength $partitions] placements"
    set south {}
    set north {}
    foreach inst $partitions {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$y0 <= 0.01 && [$inst getOrient] eq "R0"} {
            lappend south [list $x0 $x1]
        } elseif {$y1 >= $die_height - 0.01 && [$inst getOrient] eq "MX"} {
            lappend north [list $x0 $x1]
        }
    }
    judge partitions/rows [expr {[llength $south] == 2 && [llength $north] == 2}] \
        "[llength $south] upright on the south edge, [llength $north] mirrored on the north edge"
    foreach row [list $south $north] name {south north} {
        if {[llength $row] != 2} continue
        lassign [lsort -real -index 0 $row] west east
        set gap [expr {[lindex $east 0] - [lindex $west 1]}]
        judge channel/$name [expr {$gap > 0 && $gap <= 40.0 && [lindex $west 0] <= 0.01 && [lindex $east 1] >= $die_width - 0.01}] \
            [format "%.2f um between the partitions, both at the die's edges" $gap]
    }
}

# scan chains, traced from each scan input through buffers and the inverter pairs
# that timing repair adds
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A"} {
        return ""
    }
    if {[string match sg13g2_buf_* $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return ""
}
proc next_in_chain {net {inverted 0}} {
    set found {}
    set pending [list [list $net $inverted]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending step]
        lassign $step net inverted
        if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                lappend found [list flop [$iterm getInst] $inverted]
            } elseif {[$master getName] eq $::engine_master && [string match scan_in* $pin]} {
                lappend found [list partition $iterm $inverted]
            } elseif {[set out [repeater_output $iterm]] ne ""} {
                lassign $out next flip
                lappend pending [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $found
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return "none"
}

set own_chains 0
set chain_count 0
set chained_flops 0
foreach bterm [lsort [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
}]] {
    set start [$block findBTerm $bterm]
    set steps [next_in_chain [$start getNet]]
    set flops {}
    set clocks {}
    set ending ""
    set fault ""
    set inverted 0
    while {$fault eq "" && $ending eq ""} {
        if {[llength $steps] != 1} {
            set fault "[llength $steps] successors after [llength $flops] flops"
            break
        }
        lassign [lindex $steps 0] kind what inverted
        switch $kind {
            port {
                set ending $what
            }
            partition {
                set chain_pin [string map {scan_in scan_out} [[$what getMTerm] getName]]
                set steps [next_in_chain [[[$what getInst] findITerm $chain_pin] getNet] $inverted]
                lappend flops "through [[$what getInst] getName]"
            }
            flop {
                if {[llength $flops] > 5000} {
                    set fault "no end after 5000 flops"
                    break
                }
                lappend flops [$what getName]
                dict set clocks [clock_port [$what findITerm CLK]] 1
                set steps [next_in_chain [[$what findITerm Q] getNet] $inverted]
            }
        }
    }
    incr chain_count
    set expected [string map {scan_in scan_out} $bterm]
    if {$fault ne ""} {
        judge chain/$bterm 0 $fault
        continue
    }
    set through [lsearch -glob -all $flops "through *"]
    if {[llength $through]} {
        judge chain/$bterm [expr {$ending eq $expected && [llength $flops] == 1}] \
            "passes [lindex $flops 0] to $ending[expr {$inverted ? ", inverted outside it" : ""}]"
        continue
    }
    incr own_chains
    set length [llength $flops]
    incr chained_flops $length
    set last [lindex $flops end]
    set passed [expr {$ending eq $expected && $length > 0 && $length <= 3000 && [dict size $clocks] == 1 \
        && ![string match $synchronizer_first_stage $last]}]
    set polarity [expr {$inverted ? ", inverted" : ""}]
    judge chain/$bterm $passed "$length flops on [dict keys $clocks] to $ending$polarity, ending on $last"
}
if {$level eq "rrf_engine"} {
    judge chains [expr {$own_chains == 4 && $chain_count == 4}] "$own_chains own chains of $chain_count"
} else {
    judge chains [expr {$own_chains == 4 && $chain_count == 20}] "$own_chains own chains of $chain_count"
}

# every scan flop is on a chain
set scan_flop_count 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_flops} {
        incr scan_flop_count
    }
}
# spare flops stay off the chains until a fix takes one
set plain [lmap inst $cells {
    if {![dict exists $scan_twins [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    $inst getName
}]
judge scan_swap [expr {[llength $plain] == 0}] "$scan_flop_count mux-d flops, [llength $plain] plain flops left"
judge chained [expr {$chained_flops == $scan_flop_count}] "$chained_flops of $scan_flop_count mux-d flops on the level's own chains"

# a drop-in derivative keeps the released outline and every macro and partition place
if {$released_def ne ""} {
    set handle [open $released_def]
    set text [read $handle]
    close $handle
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> released_width released_height]} {
        error "no die area in $released_def"
    }
    judge released/outline [expr {[$die xMax] == $released_width && [$die yMax] == $released_height}] \
        "[$die xMax] x [$die yMax] against [expr {$released_width}] x [expr {$released_height}] in $released_def"
    set released {}
    foreach {line name master x y orient} [regexp -all -inline -line \
            {^\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$} $text] {
        dict set released $name [list $master $x $y $orient]
    }
    set moved {}
    foreach inst [concat $srams $partitions] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [dict get {R0 N R180 S MX FS MY FN} [$inst getOrient]]
        set here [list [[$inst getMaster] getName] $x $y $orient]
        if {![dict exists $released $name]} {
            lappend moved "$name not in $released_def"
        } elseif {[dict get $released $name] ne $here} {
            lappend moved "$name at $here, released at [dict get $released $name]"
        }
    }
    foreach name [dict keys $released] {
        if {[$block findInst $name] eq "NULL"} {
            lappend moved "$name of $released_def missing"
        }
    }
    judge released/macros [expr {[llength $moved] == 0}] \
        "[dict size $released] released macro places, [llength $moved] differ [lrange $moved 0 2]"
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures misses in $def"
exit [expr {$failures ? 1 : 0}]
