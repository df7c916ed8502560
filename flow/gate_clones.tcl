# clock gates whose registers lie far apart are cloned, one clone for each cluster of
# registers, so that the enable path and the gated branch stay short; the clone takes
# the gate's clock, enable and test enable, and stands at its cluster's centre
proc gate_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the sinks split along the longer side of their box until each part spans at most
# the limit, measured as half the box's perimeter
proc split_sinks {sinks limit} {
    set points [lmap sink $sinks {list $sink {*}[iterm_point $sink]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $limit || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
    concat [split_sinks $first $limit] [split_sinks $second $limit]
}

proc clone_gates {masters limit report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit_dbu [expr {round($limit * $dbu)}]
    set handle [open $report w]
    set gates 0
    set clones 0
    set widest 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![string match *clockgate* [$inst getName]]} continue
        incr gates
        set sinks [gate_sinks $inst]
        if {[llength $sinks] < 2} continue
        set parts [split_sinks $sinks $limit_dbu]
        set points [lmap sink $sinks {iterm_point $sink}]
        set span [expr {([tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]]
            + [tcl::mathfunc::max {*}[lmap p $points {lindex $p 1}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]]) / double($dbu)}]
        set widest [expr {max($widest, $span)}]
        puts $handle [format "%s %d registers, span %.1f um, %d parts" [$inst getName] [llength $sinks] $span [llength $parts]]
        if {[llength $parts] < 2} continue

        # the gate keeps the first part, and each other part gets a clone
        foreach part [lrange $parts 1 end] {
            incr clones
            set name "[$inst getName]_clone$clones"
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK GATE SCE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$clone findITerm GCLK] connect $net
            set xs 0
            set ys 0
            foreach sink $part {
                $sink disconnect
                $sink connect $net
                lassign [iterm_point $sink] x y
                incr xs $x
                incr ys $y
            }
            $clone setLocation [expr {$xs / [llength $part]}] [expr {$ys / [llength $part]}]
            $clone setPlacementStatus PLACED
            puts $handle "  $name [llength $part] registers"
        }

        # the gate moves to the centre of the registers it keeps
        set xs 0
        set ys 0
        set kept [lindex $parts 0]
        foreach sink $kept {
            lassign [iterm_point $sink] x y
            incr xs $x
            incr ys $y
        }
        $inst setLocation [expr {$xs / [llength $kept]}] [expr {$ys / [llength $kept]}]
    }
    puts $handle [format "gates %d, clones %d, widest span before cloning %.1f um, limit %.1f um" $gates $clones $widest $limit]
    close $handle
    puts [format "clock gates: %d inferred, %d clones, widest span %.1f um" $gates $clones $widest]
}
