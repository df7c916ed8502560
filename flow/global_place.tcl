set input_db $::env(FLOW_BUILD)/5_grid.odb
source flow/open.tcl

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/6_global_place.odb
