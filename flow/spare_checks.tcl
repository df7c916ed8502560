# names and reach by level
set spare_prefix spare_
set spare_reaches {rrf_engine 319.0 rrf_top 259.0}

proc box_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# every supply pin of the named cells on VDD or VSS
proc check_spare_supplies {block names log} {
    set supplies 0
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set wanted [dict get {POWER VDD GROUND VSS} $kind]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                flush $log
                error "spares: $name/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr supplies
        }
    }
    puts $log "spares: $supplies supply pins, each on VDD or VSS"
}

# reach from each signal pin of the instances to the farthest cell of its nearest
# group, which is the largest of the pin's distances to the group's span along the
# two diagonals
proc check_spare_reach {block groups insts reach log} {
    set spans {}
    foreach members $groups {
        set us {}
        set vs {}
        foreach name $members {
            lassign [box_center [[$block findInst $name] getBBox]] x y
            lappend us [expr {$x + $y}]
            lappend vs [expr {$x - $y}]
        }
        lappend spans [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
            [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
    }

    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[box_center [$iterm getBBox]]]
            }
        }
    }
    if {![llength $spans] || ![llength $pins]} {
        flush $log
        error "spares: [llength $spans] groups and [llength $pins] register and SRAM pins, nothing to measure"
    }

    set farthest {}
    foreach pin $pins {
        lassign $pin name x y
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        set nearest {}
        set number 1
        foreach span $spans {
            lassign $span u_low u_high v_low v_high
            set distance [expr {max($u_high - $u, $u - $u_low, $v_high - $v, $v - $v_low)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $number]
            }
            incr number
        }
        if {$farthest eq "" || [lindex $nearest 0] > [lindex $farthest 0]} {
            set farthest [list {*}$nearest $name]
        }
    }
    lassign $farthest distance number name
    puts $log [format "spares: %d register and SRAM pins, the farthest %s at %.1f um from group %02d (reach %.0f um)" \
        [llength $pins] $name $distance $number $reach]
    if {$distance > $reach} {
        flush $log
        error "spares: $name lies [format %.1f $distance] um from its nearest group, past the reach of $reach um"
    }
}
