set input_db $::env(FLOW_BUILD)/5_grid.odb
source flow/open.tcl

source flow/layer_adjustments.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/6_global_place.odb
