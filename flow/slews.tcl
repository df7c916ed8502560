source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
lassign [dict get $corner_libs slow] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
    read_liberty $engine_views/${engine_master}_slow.lib
}
read_def $::env(EXTRACT_DEF)
set folder $::env(EXTRACT_FOLDER)
read_spef $folder/slow.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -violators > $folder/slow_slew.rpt
