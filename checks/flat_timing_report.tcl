set folder [lindex $argv 0]
set corners {slow typ fast}
set modes {func shift}

# the specification's clock limits
set insertion_limit 5.1
set partition_limit 3.0
set skew_limit 0.7
set lead_window {0.7 0.8}
set lead_corner slow

set failures 0
proc judge {item passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} {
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
            sram_lead_min_pin sram_lead_max_pin} {expr {[dict exists $result $key] ? [continue] : $key}}]
        if {[llength $missing]} {
            judge figures/$case 0 "flat result without [join $missing {, }]"
            continue
        }
        if {[dict size [dict filter $result key partition_insertion_ns/*]] != 4} {
            judge figures/$case 0 "flat result without the insertion of four partitions"
        }
        judge setup/$case [expr {[dict get $result setup_ns] >= 0}] "worst setup slack [ns [dict get $result setup_ns]] ns, flat"
        judge hold/$case [expr {[dict get $result hold_ns] >= 0}] "worst hold slack [ns [dict get $result hold_ns]] ns, flat"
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
        set lead_detail "[ns [dict get $result sram_lead_min_ns]] to [ns [dict get $result sram_lead_max_ns]] ns over [dict get $result sram_count] SRAMs ([dict get $result sram_lead_min_pin] least, [dict get $result sram_lead_max_pin] most)"
        if {$corner eq $lead_corner} {
            judge sram_lead/$case [expr {[dict get $result sram_lead_min_ns] >= $low && [dict get $result sram_lead_max_ns] <= $high}] \
                "$lead_detail, window $low to $high"
        } else {
            puts "note sram_lead/$case: $lead_detail, judged at the $lead_corner corner only"
        }
        dict for {key value} $result {
            if {![string match partition_sram_leads_ns/* $key]} continue
            puts "note partition_sram_lead/[lindex [split $key /] 1]/$case: [ns [lindex $value 0]] to [ns [lindex $value 1]] ns against the partition's own registers"
        }
        if {[dict exists $result pclk_insertion_ns]} {
            puts "note pclk/$case: insertion [ns [dict get $result pclk_insertion_ns]] ns, skew [ns [dict get $result pclk_skew_ns]] ns over [dict get $result pclk_registers] registers"
        }
    }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: flat timing, $failures misses"
exit [expr {$failures ? 1 : 0}]
