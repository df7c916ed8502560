source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set def $::env(CHECK_DEF)
set spef $::env(CHECK_PARASITICS)/$corner.spef
set report $::env(CHECK_REPORT)
set path_count 10

proc stop {message} {
    puts "FAIL clock_gating $::level $::corner: $message"
    exit 1
}

foreach path [list $def $spef] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}

# views of the corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
    read_liberty $engine_views/${engine_master}_$corner.lib
}

# routed layout and its parasitics
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    stop "$def holds [$block getName], not $level"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# an unusual constraint for the bad-input case, read after the level's own
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    read_sdc $::env(CHECK_EXTRA_SDC)
}

# the enable check of every gate, at its GATE pin
set gates [get_cells -quiet -filter "ref_name == [lindex $scan_gate_masters 0]" *]
if {[llength $gates] == 0} {
    stop "no [lindex $scan_gate_masters 0] in $def"
}
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
if {[llength $enables] != [llength $gates]} {
    stop "[llength $enables] GATE pins on [llength $gates] gates"
}
group_path -name clock_gating -to $enables

# a gate whose enable has no timed path would pass unseen
set unchecked {}
foreach pin $enables {
    foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend unchecked "[get_full_name $pin] ($property)"
        }
    }
}

# worst of the group each way, and its ten worst paths
set worst [dict create]
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group clock_gating -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        stop "no $kind path in the group clock_gating"
    }
    set path [lindex $paths 0]
    dict set worst $kind [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_group clock_gating -path_delay max -group_path_count $path_count -digits 3 -fields {slew cap} > $report
report_checks -path_group clock_gating -path_delay min -group_path_count $path_count -digits 3 -fields {slew cap} >> $report

set failures 0
foreach kind {setup hold} {
    lassign [dict get $worst $kind] slack endpoint
    set passed [expr {$slack >= 0}]
    puts [format "%s clock_gating/%s/%s/%s: worst %s slack %.3f ns at %s, %d gates" \
        [expr {$passed ? "PASS" : "FAIL"}] $level $corner $kind $kind $slack $endpoint [llength $gates]]
    if {!$passed} {
        incr failures
    }
}
if {[llength $unchecked]} {
    puts "FAIL clock_gating/$level/$corner/unchecked: [llength $unchecked] enable checks without a timed path,\
        such as [lrange $unchecked 0 2]"
    incr failures
}
if {$failures} {
    stop "$failures misses, see $report"
}
puts "PASS clock_gating $level $corner: [llength $gates] gates, setup [format %.3f [lindex [dict get $worst setup] 0]] ns,\
    hold [format %.3f [lindex [dict get $worst hold] 0]] ns"
