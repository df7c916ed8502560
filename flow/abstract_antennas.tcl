proc largest_area {entries} {
    set area 0.0
    foreach entry $entries {
        set area [expr {max($area, [lindex $entry 0])}]
    }
    return $area
}

# figures from the layout
set gate_area [dict create]
set diff_area [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
        continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diff [expr {$diff + [largest_area [$mterm getDiffArea]]}]
    }
    dict set gate_area [$bterm getName] $gate
    dict set diff_area [$bterm getName] $diff
}

# figures in the abstract
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set pin ""
set edited {}
set added 0
set wrong {}
set seen {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        if {$pin in $supplies} {
            set pin ""
        } elseif {![dict exists $gate_area $pin]} {
            lappend wrong "$pin not in the layout"
            set pin ""
        }
        lappend seen $pin
        set written {}
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set layout [dict get [expr {$kind eq "GATE" ? $gate_area : $diff_area}] $pin]
        if {abs($value - $layout) > 0.0005} {
            lappend wrong "$pin [string tolower $kind] $value (layout $layout)"
        }
        lappend written $kind
    } elseif {$pin ne "" && [string trim $line] eq "PORT"} {
        set diff [dict get $diff_area $pin]
        if {"DIFF" ni $written && $diff > 0} {
            lappend edited [format "    ANTENNADIFFAREA %.6f ;" $diff]
            incr added
        }
        set gate [dict get $gate_area $pin]
        if {"GATE" ni $written && $gate > 0} {
            lappend edited "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate]
            incr added
        }
        set pin ""
    }
    lappend edited $line
}
foreach pin [dict keys $gate_area] {
    if {$pin ni $seen} {
        lappend wrong "$pin not in the abstract"
    }
}
if {[llength $wrong]} {
    error "abstract antenna figures: [llength $wrong] differ from the layout, [join [lrange $wrong 0 2] {, }]"
}

set file [open $lef w]
puts -nonewline $file [join $edited "\n"]
close $file

set gated [llength [lmap area [dict values $gate_area] {expr {$area > 0 ? 1 : [continue]}}]]
set diffused [llength [lmap area [dict values $diff_area] {expr {$area > 0 ? 1 : [continue]}}]]
puts "abstract antenna figures: $gated pins with gate area, $diffused with diffusion area, $added added"
