source flow/settings.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(FLOW_CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
read_db $build/8_placed.odb

# the port drivers name the slow library, so the view's constraints leave them out
read_sdc $build/views/${level}_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
