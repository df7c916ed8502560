source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {$level eq "rrf_top"} {
    read_liberty $engine_views/${engine_master}_slow.lib
}

if {[info exists input_db]} {
    read_db $input_db
} else {
    read_verilog $build/synth.v
    link_design $level
}

read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
