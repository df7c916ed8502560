set folder [lindex $argv 0]
set pending [expr {$argc > 1 ? [lindex $argv 1] : "signoff/pending"}]
set corners {slow typ fast}
set modes {func shift}

# the specification's clock limits
set insertion_limit 5.1
set partition_limit 3.0
set skew_limit 0.7
set lead_window {0.7 0.8}
set lead_corner slow

# a miss stays open, not failed, while signoff/pending lists its kind as flat_timing/KIND
set listed {}
if {[file exists $pending]} {
    set handle [open $pending]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match flat_timing/* $key]} {
            dict set listed [string range $key [string length flat_timing/] end] 0
        }
    }
    close $handle
}

set failures 0
set open_misses 0
proc judge {item passed detail} {
    global failures open_misses listed
    set kind [lindex [split $item /] 0]
    if {$passed} {
        puts "PASS $item: $detail"
    } elseif {[dict exists $listed $kind]} {
        puts "OPEN $item: $detail (listed in signoff/pending)"
        dict incr listed $kind
        incr open_misses
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc result {scope corner mode} {
    global folder
    set path $folder/$scope.$corner.$mode.result
    if {![file exists $path]} {
        return {}
    }
    set handle [open $path]
    set result [dict create]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line} count] || $count != 2} {
            judge read/[file tail $path] 0 "line not read: $line"
            continue
        }
        dict set result {*}$line
    }
    close $handle
    return $result
}

proc ns {value} {
    format %.3f $value
}

puts [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" corner mode "flat WNS" "flat WHS" "engine" "" "top" ""]
puts [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" "" "" setup hold setup hold setup hold]
set rows {}
foreach corner $corners {
    foreach mode $modes {
        set figures {}
        foreach scope {flat rrf_engine rrf_top} {
            set result [result $scope $corner $mode]
            if {![dict exists $result setup_ns] || ![dict exists $result hold_ns]} {
                judge run/$scope/$corner/$mode 0 "no result in $folder"
                lappend figures - -
                continue
            }
            lappend figures [ns [dict get $result setup_ns]] [ns [dict get $result hold_ns]]
        }
        puts [format "%-6s %-6s %9s %9s %9s %9s %9s %9s" $corner $mode {*}$figures]
    }
}

foreach corner $corners {
    foreach mode $modes {
        set result [result flat $corner $mode]
        set case $corner/$mode
        set missing [lmap key {setup_ns hold_ns clk_insertion_ns clk_deepest_sink clk_skew_ns clk_registers
            clk_earliest_register clk_latest_register sram_count sram_lead_min_ns sram_lead_max_ns
            sram_lead_min_sram sram_lead_max_sram sram_block_lead_min_ns sram_block_lead_max_ns} {expr {[dict exists $result $key] ? [continue] : $key}}]
        if {[llength $missing]} {
            judge figures/$case 0 "flat result without [join $missing {, }]"
            continue
        }
        if {[dict size [dict filter $result key partition_insertion_ns/*]] != 4} {
            judge figures/$case 0 "flat result without the insertion of four partitions"
        }
        judge setup/$case [expr {[dict get $result setup_ns] >= 0}] "worst setup slack [ns [dict get $result setup_ns]] ns, flat"
        judge hold/$case [expr {[dict get $result hold_ns] >= 0}] "worst hold slack [ns [dict get $result hold_ns]] ns, flat"
        if {[dict exists $result clock_gating_setup_ns]} {
            set gating_setup [dict get $result clock_gating_setup_ns]
            set gating_hold [dict get $result clock_gating_hold_ns]
            judge clock_gating/$case [expr {$gating_setup >= 0 && $gating_hold >= 0}] \
                "worst setup slack [ns $gating_setup] ns at [dict get $result clock_gating_setup_pin], hold\
                [ns $gating_hold] ns at [dict get $result clock_gating_hold_pin], over [dict get $result clock_gating_gates] gates"
        }
        judge insertion/$case [expr {[dict get $result clk_insertion_ns] <= $insertion_limit}] \
            "[ns [dict get $result clk_insertion_ns]] ns from the clock pin to [dict get $result clk_deepest_sink], at most $insertion_limit"
        dict for {key value} $result {
            if {![string match partition_insertion_ns/* $key]} continue
            set partition [lindex [split $key /] 1]
            judge partition_insertion/$partition/$case [expr {$value <= $partition_limit}] \
                "[ns $value] ns from its clock pin, at most $partition_limit"
        }
        judge skew/$case [expr {[dict get $result clk_skew_ns] <= $skew_limit}] \
            "[ns [dict get $result clk_skew_ns]] ns over [dict get $result clk_registers] registers, [dict get $result clk_earliest_register] to [dict get $result clk_latest_register], at most $skew_limit"
        lassign $lead_window low high
        set sram_leads [dict filter $result key sram_lead_ns/*]
        if {[dict size $sram_leads] == 0 || [dict size $sram_leads] != [dict get $result sram_count]} {
            judge figures/$case 0 "[dict size $sram_leads] SRAM leads for [dict get $result sram_count] SRAMs"
        }
        set partitions [lmap key [dict keys [dict filter $result key partition_insertion_ns/*]] {lindex [split $key /] 1}]
        set levels [dict create]
        set holds {}
        dict for {key figures} $sram_leads {
            set sram [string range $key [string length sram_lead_ns/] end]
            lassign $figures lead block_lead registers hold
            set level rrf_top
            foreach partition $partitions {
                if {[string match $partition/* $sram]} {
                    set level rrf_engine
                }
            }
            dict lappend levels $level $lead
            if {$hold ne ""} {
                lappend holds [list $sram $hold]
            }
            if {$corner eq $lead_corner} {
                judge sram_lead/$sram/$case [expr {$lead >= $low && $lead <= $high}] \
                    "[ns $lead] ns over the $registers registers at its pins, window $low to $high\
                    ([ns $block_lead] ns over the block's mean, hold slack [expr {$hold eq "" ? "none" : [ns $hold]}] ns)"
            }
        }
        set by_level [join [lmap {level values} $levels {
            set values [lsort -real $values]
            string cat "$level [ns [lindex $values 0]] to [ns [lindex $values end]]"
        }] ", "]
        puts "note sram_lead/$case: [ns [dict get $result sram_lead_min_ns]] to [ns [dict get $result sram_lead_max_ns]] ns over\
            [dict get $result sram_count] SRAMs, each against the registers at its pins ($by_level,\
            [dict get $result sram_lead_min_sram] least, [dict get $result sram_lead_max_sram] most)"
        puts "note sram_block_lead/$case: [ns [dict get $result sram_block_lead_min_ns]] to\
            [ns [dict get $result sram_block_lead_max_ns]] ns against the mean of every clk register, not judged"
        if {[llength $holds]} {
            set worst [lindex [lsort -real -index 1 $holds] 0]
            puts "note sram_hold/$case: worst hold slack at SRAM inputs [ns [lindex $worst 1]] ns at [lindex $worst 0]"
        }
        if {[dict exists $result pclk_insertion_ns]} {
            puts "note pclk/$case: insertion [ns [dict get $result pclk_insertion_ns]] ns, skew [ns [dict get $result pclk_skew_ns]] ns over [dict get $result pclk_registers] registers"
        }
    }
}

dict for {kind count} $listed {
    if {$count == 0} {
        puts "FAIL pending/flat_timing/$kind: nothing fails under this row of signoff/pending, which must then go"
        incr failures
    }
}
if {$failures} {
    puts "FAIL: flat timing, $failures misses, $open_misses listed"
} elseif {$open_misses} {
    puts "OPEN: flat timing, $open_misses misses, all listed in signoff/pending"
} else {
    puts "PASS: flat timing, 0 misses"
}
exit [expr {$failures ? 1 : 0}]
