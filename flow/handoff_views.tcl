source flow/settings.tcl

set kit $::env(HANDOFF_KIT)
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)
set corner slow
if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
if {$step ne "abstract"} {
    lassign [dict get $corner_libs $corner] cell_lib macro_lib
    read_liberty $kit/lib/$cell_lib
    read_liberty $sram_views/lib/$macro_lib
    if {$level eq "rrf_top"} {
        read_liberty $engine_views/${engine_master}_$corner.lib
    }
}
read_db $build/final.odb

switch $step {
    timing {
        set ::clock_tree_built 1
        read_spef $out/${level}_$corner.spef
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
    }
    constraints {
        # the port budgets are taken against a register of mean clock arrival, which
        # the written constraints name as their reference pin
        set mode $::env(HANDOFF_MODE)
        set ::clock_tree_built 1
        read_spef $out/${level}_slow.spef
        read_sdc constraints/${level}_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp -digits 4 $out/${level}_$mode.sdc
    }
    abstract {
        # the abstract closes every layer in use, and its blockages are clipped to the
        # outline, since they reach 0.63 um past the edge
        set lef $out/$level.lef
        write_abstract_lef -bloat_occupied_layers $lef
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set width [expr {double([$die xMax]) / $dbu}]
        set height [expr {double([$die yMax]) / $dbu}]
        set handle [open $lef]
        set lines [split [read $handle] \n]
        close $handle
        set inside 0
        set clipped {}
        foreach line $lines {
            set word [string trim $line]
            if {$word eq "OBS"} {
                set inside 1
            } elseif {$word eq "END"} {
                set inside 0
            } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
                set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
                    [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
            }
            lappend clipped $line
        }
        set handle [open $lef w]
        puts -nonewline $handle [join $clipped \n]
        close $handle
    }
    default {
        error "unknown hand-off step $step"
    }
}
