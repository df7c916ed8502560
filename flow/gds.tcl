source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
read_db $build/final.odb

# the partition's layout is merged in afterwards, and the kit ships the SRAM's bit
# cell frame without layout, so both may stay empty here
set layouts [list $platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram_master.gds]
set empty "^(${engine_master}|RM_IHPSG13_1P_BITKIT_16x2_.*)\$"
write_gds -tech $kit_lyt -cells $layouts -allow_empty $empty $build/final_own.gds
