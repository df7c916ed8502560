source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
read_db $build/final.odb
set block [ord::get_db_block]

# the abstract under test is rewritten in place when figures are added
set lef $::env(CHECK_LEF)
source flow/abstract_antennas.tcl
