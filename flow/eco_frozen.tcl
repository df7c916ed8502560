source flow/settings.tcl

# the frozen layout as a database of the installed kit, for sign-off's comparison
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
read_def $build/final.def
write_db $::env(ECO_OUT)/frozen.odb
