set input_db $::env(FLOW_BUILD)/2_macros.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc span {from to} {
    format "%.2f-%.2f" $from $to
}

proc ports {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

if {$level eq "rrf_engine"} {
    # every pin on the north edge, which faces the spine, east of the stretch that the
    # top's stacked hit buffer SRAMs cover at the west end of engines 0 and 1
    set sram [[ord::get_db] findMaster $sram_master]
    set sram_width [expr {double([$sram getWidth]) / $dbu}]
    set zone_start [expr {2 * ($sram_width + 2 * $macro_halo) + 2 * $macro_halo}]
    set zone_end [expr {$die_width - 2 * $macro_halo}]
    # the grid's via stacks from TopMetal1 down to the edge rail close Metal2 to Metal4
    # under each strap pair, so no pin goes there
    set excluded {}
    set pair [expr {2 * $topmetal1_width + $topmetal1_spacing}]
    for {set x $topmetal1_offset} {$x < $die_width} {set x [expr {$x + $topmetal1_pitch}]} {
        lappend excluded -exclude top:[span [expr {max(0.0, $x - 2.0)}] [expr {min($die_width, $x + $pair + 2.0)}]]
    }
    set zone [expr {$zone_end - $zone_start}]
    set middle [expr {$zone_start + $zone / 2}]
    place_pin -pin_name clk -layer Metal4 -location [list $middle $die_height] -force_to_die_boundary
    set_io_pin_constraint -region top:[span $zone_start [expr {$zone_start + 0.25 * $zone}]] \
        -pin_names [ports {config_* engine_idle}]
    set_io_pin_constraint -region top:[span [expr {$zone_start + 0.25 * $zone}] [expr {$middle - 20}]] \
        -pin_names [ports {dispatch_*}]
    set_io_pin_constraint -region top:[span [expr {$middle - 20}] [expr {$middle + 20}]] \
        -pin_names [ports {rst_n scan_* test_mode}]
    set_io_pin_constraint -region top:[span [expr {$middle + 20}] $zone_end] \
        -pin_names [ports {result_*}]
} else {
    set excluded {}
    set engine [[ord::get_db] findMaster $engine_master]
    set engine_width [expr {double([$engine getWidth]) / $dbu}]
    set engine_height [expr {double([$engine getHeight]) / $dbu}]
    set spine_bottom $engine_height
    set spine_top [expr {$die_height - $engine_height}]
    set sram [[ord::get_db] findMaster $sram_master]
    set sram_height [expr {double([$sram getHeight]) / $dbu}]
    set channel [span $engine_width [expr {$engine_width + $channel_width}]]

    # hits west, beside the hit buffer SRAMs' pin edges
    set hit_top $spine_top
    if {$hit_buffer_arrangement eq "stack"} {
        set hit_top [expr {$spine_top - $sram_height - $macro_halo}]
    }
    set_io_pin_constraint -region left:[span [expr {$spine_bottom + $sram_height + $macro_halo}] $hit_top] \
        -pin_names [ports {s_hit_*}]
    # results east, above the reorder SRAM in the middle of the spine
    set reorder_top [expr {$spine_bottom + ($spine_top - $spine_bottom + $sram_height) / 2}]
    set_io_pin_constraint -region right:[span [expr {$reorder_top + $macro_halo}] $spine_top] \
        -pin_names [ports {m_result_*}]
    # seeds through the north channel
    set_io_pin_constraint -region top:$channel -pin_names [ports {s_seed_*}]
    # the via stacks of the channel's TopMetal1 pair onto the die's edge rails close
    # Metal2 to Metal4 under each strap of the pair
    set pair [expr {2 * $topmetal1_width + $topmetal1_spacing}]
    set first_strap [expr {$engine_width + ($channel_width - $pair) / 2}]
    foreach strap [list $first_strap [expr {$first_strap + $topmetal1_width + $topmetal1_spacing}]] {
        foreach edge {top bottom} {
            lappend excluded -exclude $edge:[span [expr {$strap - 1.0}] [expr {$strap + $topmetal1_width + 1.0}]]
        }
    }
    # configuration, clocks, resets and scan through the south channel
    set_io_pin_constraint -region bottom:$channel \
        -pin_names [ports {clk rst_n pclk presetn p* scan_* test_mode}]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks {*}$excluded

write_db $build/3_pins.odb
