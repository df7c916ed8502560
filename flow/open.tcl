source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}

# the slow corner alone up to placement, slow and fast from the clock tree on
if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    lassign [dict get $corner_libs $corner] cell_lib macro_lib
    read_liberty {*}$scene $platform/lib/$cell_lib
    read_liberty {*}$scene $sram_views/lib/$macro_lib
    if {$level eq "rrf_top"} {
        read_liberty {*}$scene $engine_views/${engine_master}_$corner.lib
    }
}

if {[info exists input_db]} {
    read_db $input_db
} else {
    read_verilog $build/synth.v
    link_design $level
}

read_sdc $sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source flow/rc.tcl

# a tool's own estimator, where the make include names one
if {[info exists ::env(FLOW_ESTIMATES)]} {
    source $::env(FLOW_ESTIMATES)
}
set_dont_use $dont_use_cells
set_opt_config -keep_logic 1
