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
    # every pin on the north edge, which faces the spine, and none over the hit store
    set free_end $die_width
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] == [$die yMax]} {
            set free_end [expr {min($free_end, double([$box xMin]) / $dbu - $macro_halo)}]
        }
    }
    set middle [expr {$die_width / 2}]
    place_pin -pin_name clk -layer Metal4 -location [list $middle $die_height] -force_to_die_boundary
    set_io_pin_constraint -region top:[span [expr {0.02 * $die_width}] [expr {0.22 * $die_width}]] \
        -pin_names [ports {config_* engine_idle}]
    set_io_pin_constraint -region top:[span [expr {0.22 * $die_width}] [expr {$middle - 30}]] \
        -pin_names [ports {dispatch_*}]
    set_io_pin_constraint -region top:[span [expr {$middle - 30}] [expr {$middle + 30}]] \
        -pin_names [ports {rst_n scan_* test_mode}]
    set_io_pin_constraint -region top:[span [expr {$middle + 30}] $free_end] \
        -pin_names [ports {result_*}]
} else {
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
    # results east, above the reorder SRAM
    set_io_pin_constraint -region right:[span [expr {$spine_bottom + $sram_height + $macro_halo}] $spine_top] \
        -pin_names [ports {m_result_*}]
    # seeds through the north channel
    set_io_pin_constraint -region top:$channel -pin_names [ports {s_seed_*}]
    # configuration, clocks, resets and scan through the south channel
    set_io_pin_constraint -region bottom:$channel \
        -pin_names [ports {clk rst_n pclk presetn p* scan_* test_mode}]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks

write_db $build/3_pins.odb
