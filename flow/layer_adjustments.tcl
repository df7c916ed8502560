# at the top the channels get the full vertical capacity, since every net between the
# spine and the south and north edges runs through them, and the cuts apply to the spine
if {$level eq "rrf_top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set engine [[ord::get_db] findMaster $engine_master]
    set engine_height [expr {double([$engine getHeight]) / $dbu}]
    set die [$block getDieArea]
    set spine [list 0 $engine_height [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu - $engine_height}]]
    foreach {layer adjustment} $layer_adjustments {
        if {$layer in $channel_layers} {
            set_global_routing_layer_adjustment $layer 0.0
            set_global_routing_region_adjustment $spine -layer $layer -adjustment $adjustment
        } else {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
} else {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
