proc scan_enable_net {block} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan gates: [$block getName] has no scan_en port"
    }
    return [$port getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# tie cells, buffers and inverters left driving nothing go, and so does a buffer
# tree behind them that fed nothing else
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && ![net_has_load $net]} {
        set driver [net_driver $net]
        set next NULL
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]
                && ![string match sg13g2_inv_* $master]} {
                break
            }
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
        set net $next
    }
    return $removed
}

# every clock gate's test enable onto scan_en, since synthesis ties it to a constant
proc connect_gate_enables {block masters} {
    set scan_enable [scan_enable_net $block]
    set moved 0
    set left {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set enable [$inst findITerm SCE]
        set net [$enable getNet]
        if {$net eq $scan_enable} {
            continue
        }
        if {$net ne "NULL"} {
            $enable disconnect
            dict set left [$net getName] 1
        }
        $enable connect $scan_enable
        incr moved
    }

    set removed 0
    foreach name [dict keys $left] {
        incr removed [remove_unloaded [$block findNet $name]]
    }
    puts "scan gates: $moved test enables moved to scan_en, $removed tie and buffer cells removed"
}

# the source of a net through buffers and inverters, since the check also reads placed
# and routed netlists, where scan_en has a buffer tree
proc net_source {net} {
    set inverted 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName] $inverted]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tielo* $master]} {
            return [list low [$driver getName] $inverted]
        }
        if {[string match sg13g2_tiehi* $master]} {
            return [list high [$driver getName] $inverted]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list logic [$driver getName] $inverted]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none [$driver getName] $inverted]
        }
    }
}

proc check_gate_enables {block masters minimum} {
    scan_enable_net $block
    set gates 0
    set failures {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $masters} {
            # a gate without a test enable stops the clock in shift
            if {[$master findMTerm GCLK] ne "NULL"} {
                incr gates
                lappend failures "[$inst getName] ([$master getName] has no test enable)"
            }
            continue
        }
        incr gates
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName] (SCE unconnected)"
            continue
        }
        lassign [net_source $net] kind source inverted
        if {$kind eq "port" && $source eq "scan_en" && !$inverted} {
            continue
        }
        switch $kind {
            low - high {
                set value [expr {($kind eq "high") != $inverted ? "high" : "low"}]
                lappend failures "[$inst getName] (SCE on [$net getName], tied $value by $source)"
            }
            port {
                lappend failures "[$inst getName] (SCE on [$net getName], from port $source[expr {$inverted ? ", inverted" : ""}])"
            }
            none {
                lappend failures "[$inst getName] (SCE on [$net getName], undriven at $source)"
            }
            default {
                lappend failures "[$inst getName] (SCE on [$net getName], driven by $source)"
            }
        }
    }

    puts "scan gates: $gates gates, [expr {$gates - [llength $failures]}] on scan_en"
    if {[llength $failures]} {
        set shown [lrange $failures 0 9]
        if {[llength $failures] > 10} {
            lappend shown "[expr {[llength $failures] - 10}] more"
        }
        error "scan gates: [llength $failures] of $gates gates not on scan_en: [join $shown {, }]"
    }
    if {$gates < $minimum} {
        error "scan gates: $gates gates in [$block getName], at least $minimum expected"
    }
}
