source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
read_lef $engine_views/$engine_master.lef
read_def $::env(PICTURE_DEF)
save_image -width 640 $::env(PICTURE_OUT)
