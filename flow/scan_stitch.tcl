set input_db $::env(FLOW_BUILD)/6_global_place.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    global block
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    return [$output getNet]
}

# the chain's last flop drives the scan output port, whose tie cell goes
proc drive_port {name inst} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old
    }
    $bterm connect [output_net $inst]
}

# flops by clock domain, in a serpentine over horizontal strips
set strip [expr {50.0 * $dbu}]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $port [list $row $key [$inst getName]]
}

if {$level eq "rrf_engine"} {
    set chains {}
    for {set chain 0} {$chain < $engine_chains} {incr chain} {
        lappend chains $chain
    }
    set plan [dict create clk $chains]
} else {
    set plan [dict create clk $top_clk_chains pclk $top_pclk_chains]
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $plan]]} {
    error "clock domains [dict keys $domains] do not match the chain plan [dict keys $plan]"
}

set record [open $build/scan_chains.txt w]
dict for {domain chains} $plan {
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
        lindex $entry 2
    }]
    set count [llength $chains]
    set total [llength $flops]
    set start 0
    foreach chain $chains {
        set length [expr {($total - $start) / $count}]
        incr count -1
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        if {$length > $max_chain_length} {
            error "chain $chain has $length flops, over $max_chain_length"
        }

        # a synchronizer's first stage never ends a chain
        for {set tries 0} {[string match $synchronizer_first_stage [lindex $members end]] && $tries < $length} {incr tries} {
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach name $members {
            set inst [$block findInst $name]
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} {
                $data disconnect
            }
            $data connect $net
            set net [output_net $inst]
            puts $record "$chain $name"
        }
        drive_port "scan_out\[$chain\]" [$block findInst [lindex $members end]]
        puts "chain $chain ($domain): $length flops"
    }
}
close $record

write_db $build/7_scan_stitch.odb
