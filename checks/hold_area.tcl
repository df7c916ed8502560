source flow/settings.tcl

set limit_pct 2.0
set def $::env(CHECK_DEF)
set result_folder $::env(CHECK_RESULTS)

proc stop {message} {
    puts "FAIL hold area: $message"
    exit 1
}

if {![file exists $def]} {
    stop "$def is missing"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    stop "$def holds [$block getName], not $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# hold cells: the buffers that hold repair inserts, which it names hold1, hold2 and so
# on, and every delay cell, since only hold fixing has a use for one
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set partitions 0
set strays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {$master eq $engine_master} {
        incr partitions
        continue
    }
    if {$master eq $sram_master || [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set repaired [regexp {^hold[0-9]+$} [$inst getName]]
    set delay [string match sg13g2_dlygate* $master]
    if {$repaired && ![string match sg13g2_buf_* $master] && !$delay} {
        lappend strays "[$inst getName] ($master)"
    }
    if {$repaired || $delay} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
if {[llength $strays]} {
    stop "cells named as hold buffers that are none: [lrange $strays 0 4]"
}
if {$cell_area <= 0} {
    stop "no standard cells in $def"
}

set failures 0
proc judge {item hold cells count} {
    global failures limit_pct
    set share [expr {100.0 * $hold / $cells}]
    set passed [expr {$share < $limit_pct}]
    puts [format "%s hold_area/%s: %d hold cells, %.1f of %.1f um2 of standard cells, %.3f%% (under %.1f%%)" \
        [expr {$passed ? "PASS" : "FAIL"}] $item $count $hold $cells $share $limit_pct]
    if {!$passed} {
        incr failures
    }
}
judge $level $hold_area $cell_area $hold_cells

# the whole block counts each placement of the partition
file mkdir $result_folder
set handle [open $result_folder/$level.hold w]
puts $handle [list $hold_area $cell_area $hold_cells]
close $handle
if {$level eq "rrf_top"} {
    set engine_result $result_folder/$engine_master.hold
    if {![file exists $engine_result]} {
        stop "$engine_result is missing: the partition is counted first"
    }
    set handle [open $engine_result]
    lassign [read $handle] engine_hold engine_cells engine_count
    close $handle
    if {$partitions != 4} {
        stop "$partitions partitions in $def"
    }
    judge block [expr {$hold_area + $partitions * $engine_hold}] [expr {$cell_area + $partitions * $engine_cells}] \
        [expr {$hold_cells + $partitions * $engine_count}]
}
exit [expr {$failures ? 1 : 0}]
