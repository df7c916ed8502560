source flow/settings.tcl
source flow/eco_kit.tcl

set corners {slow fast}
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
open_level $kit/lef $kit/lib $::env(METAL_ECO_START) $corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/metal_eco.rpt w]

# the only existing pins that the change may take over (the specification, metal-only
# ECO of the top): the D pins of the read-response registers of read data bits 0 to 2
set taken_pins {}
foreach bit {0 1 2} {
    lappend taken_pins "u_config_cdc.response_read_data\[$bit\]\$_DFFE_PP_/D"
}

proc box_center {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# names as the netlist writes them, without the database's escapes
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# net of every signal pin, and master and place of every instance
proc connections {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set result [pin_name $iterm] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $result
}

proc places {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $result
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal eco: no net $name"
    }
    return $net
}

set before_connections [connections]
set before_places [places]

# spare groups and their centres
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}
set centers [dict create]
dict for {number members} $groups {
    set xs 0.0
    set ys 0.0
    foreach inst $members {
        lassign [box_center [$inst getBBox]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    dict set centers $number [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
}
puts $log "metal eco: [dict size $groups] spare groups"

proc nearest_group {anchor} {
    global centers
    lassign [box_center [[find_inst $anchor] getBBox]] x y
    set best ""
    dict for {number center} $centers {
        lassign $center cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $number $distance]
        }
    }
    return $best
}

# the patch: a spare of each gate's master from the group nearest its anchor
source $::env(METAL_ECO_PATCH)
set used {}
set gate_cells [dict create]
foreach {name anchor master inputs} $patch_gates {
    lassign [nearest_group $anchor] number distance
    set kind [string map {sg13g2_ ""} $master]
    set cell ""
    for {set copy 1} {[set candidate [$block findInst spare_${number}_${kind}_$copy]] ne "NULL"} {incr copy} {
        if {[$candidate getName] ni $used} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} {
        error "metal eco: group $number has no free $master for $name"
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "metal eco: [pin_name $iterm] drives [$net getName], so [$cell getName] is not free"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${number}_* [$net getName]])} {
            error "metal eco: [pin_name $iterm] is not on a tie net of group $number"
        }
    }
    lappend used [$cell getName]
    dict set gate_cells $name [list $cell $number]
    puts $log [format "gate %-20s %-16s %s (group %s, %.0f um from %s)" $name $master [$cell getName] $number \
        $distance $anchor]
}

# nets of the patch, one for each gate's output
set patch_nets [dict create]
foreach {name anchor master inputs} $patch_gates {
    if {[$block findNet pairing_$name] ne "NULL"} {
        error "metal eco: net pairing_$name exists already"
    }
    dict set patch_nets $name [odb::dbNet_create $block pairing_$name]
}

proc input_net {reference number} {
    global patch_nets
    lassign $reference kind name
    switch $kind {
        q {
            return [[[find_inst $name] findITerm Q] getNet]
        }
        d {
            return [[[find_inst $name] findITerm D] getNet]
        }
        net {
            return [find_net $name]
        }
        new {
            if {![dict exists $patch_nets $name]} {
                error "metal eco: no gate of the patch drives $name"
            }
            return [dict get $patch_nets $name]
        }
        tie {
            return [find_net spare_${number}_${name}_1]
        }
    }
    error "metal eco: unknown input $reference"
}

# every input's net is found before anything is cut, so that d names the old D net
set wiring {}
foreach {name anchor master inputs} $patch_gates {
    lassign [dict get $gate_cells $name] cell number
    foreach {pin reference} $inputs {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal eco: $master has no pin $pin"
        }
        lappend wiring $iterm [input_net $reference $number]
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend wiring $iterm [dict get $patch_nets $name]
        }
    }
}

# cut the ties, wire the gates, move the taken pins
set touched {}
foreach {iterm net} $wiring {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend touched [$old getName]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched [$net getName]
}
foreach {name pin target} $patch_moves {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_nets $target]
    lappend touched [$old getName] pairing_$target
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set touched [lsort -unique $touched]

# nothing else may change: no cell added, removed, moved or resized, and no pin
# outside the used spares and the taken pins on another net
set failures {}
set after_places [places]
if {$after_places ne $before_places} {
    lappend failures "an instance was added, removed, moved or resized"
}
set after_connections [connections]
set moved {}
set rewired 0
dict for {pin net} $after_connections {
    set was [expr {[dict exists $before_connections $pin] ? [dict get $before_connections $pin] : "(none)"}]
    if {$was eq $net} continue
    if {[lindex [split $pin /] 0] in [string map {\\ ""} $used]} {
        incr rewired
    } elseif {$pin in $taken_pins} {
        lappend moved $pin
        puts $log "moved $pin from $was to $net"
    } else {
        lappend failures "$pin changed its net from $was to $net, and it is neither a used spare's pin nor a pin that the change takes over"
    }
}
foreach pin $taken_pins {
    if {$pin ni $moved} {
        lappend failures "$pin, a pin that the change takes over, kept its net"
    }
}
puts $log "metal eco: [llength $used] spare cells used, $rewired of their pins wired, [llength $moved] existing pins moved, [llength $touched] nets touched"
foreach failure $failures {
    puts $log "FAIL $failure"
    puts "FAIL metal eco: $failure"
}
if {[llength $failures]} {
    close $log
    error "metal eco: [llength $failures] changes outside the patch"
}
puts "metal eco: every changed pin belongs to the patch"
if {[info exists ::env(METAL_ECO_CHECK_ONLY)]} {
    close $log
    exit
}

# only the touched nets are routed again, on Metal2 to Metal4 where they can be
set_routing_layers -signal Metal2-Metal4 -clock $signal_layers
source flow/layer_adjustments.tcl
global_route -start_incremental
foreach name $touched {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer \
    -output_drc $reports/metal_eco_route.rpt -verbose 1
for {set seed 1} {$seed <= 3} {incr seed} {
    set handle [open $reports/metal_eco_route.rpt]
    set flagged [lsort -unique [regsub -all {net:} [regexp -all -inline {net:\S+} [read $handle]] {}]]
    close $handle
    set flagged [lsearch -all -inline -not -regexp $flagged {^(VDD|VSS)$}]
    if {![llength $flagged]} break
    puts $log "metal eco: [llength $flagged] flagged nets routed again with seed $seed"
    global_route -start_incremental
    foreach name $flagged {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer -or_seed $seed \
        -output_drc $reports/metal_eco_route.rpt -verbose 1
}
global_connect

# antennas: the change adds no diode, so a violation fails the stage
check_antennas -report_file $reports/metal_eco_antennas.rpt
detailed_route -check_only -output_drc $reports/metal_eco_final_drc.rpt
foreach report {metal_eco_antennas.rpt metal_eco_final_drc.rpt} {
    if {[file size $reports/$report] > 0} {
        close $log
        error "metal eco: $reports/$report lists violations"
    }
}
if {[places] ne $before_places} {
    close $log
    error "metal eco: routing changed a placement"
}

# final timing and reports
load_parasitics $out/parasitics $corners $kit/lef/sg13g2_stdcell.lef $kit/lib
foreach line [timing_summary final $corners $out/parasitics] {
    puts $log $line
}
set response_pins {}
foreach bit {0 1 2} {
    lappend response_pins [get_pins -of_objects [get_cells "u_config_cdc.response_read_data\\\[$bit\\\]\$_DFFE_PP_"] \
        -filter "name == D"]
}
foreach bit {0 1 2} pin $response_pins {
    puts $log [format "response bit %d D: setup %.3f ns (slow), hold %.3f ns (fast)" $bit \
        [get_property [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack] \
        [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0] slack]]
}
close $log
report_checks -path_delay max -to $response_pins -group_path_count 3 -endpoint_path_count 1 -scene slow \
    -fields {slew cap fanout} -digits 3 > $reports/metal_eco_setup.rpt
report_checks -path_delay min -to $response_pins -group_path_count 3 -endpoint_path_count 1 -scene fast \
    -digits 3 > $reports/metal_eco_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scene slow \
    -fields {slew cap fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scene fast \
    -digits 3 > $reports/eco_hold.rpt
foreach corner $corners {
    report_check_types -max_slew -max_capacitance -violators -scene $corner > $reports/eco_limits_$corner.rpt
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# nets whose wiring differs from the start's, the touched ones and those that the
# router moved beside them
proc net_routes {def} {
    set handle [open $def]
    set text [read $handle]
    close $handle
    set first [string first "\nNETS " $text]
    set text [string range $text $first [string first "\nEND NETS" $text $first]]
    set routes [dict create]
    foreach block [lrange [split [string map [list "\n    - " \x01] $text] \x01] 1 end] {
        set wiring [string first "+ ROUTED" $block]
        dict set routes [lindex $block 0] [expr {$wiring < 0 ? "" : [string range $block $wiring end]}]
    }
    return $routes
}
set before_routes [net_routes $::env(METAL_ECO_START_DEF)]
set after_routes [net_routes $out/final.def]
set rerouted {}
dict for {name wiring} $after_routes {
    if {[dict exists $before_routes $name] && [dict get $before_routes $name] ne $wiring} {
        lappend rerouted $name
    }
}
set touched_existing [lmap name $touched {expr {[dict exists $before_routes $name] ? $name : [continue]}}]
set neighbours [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
set handle [open $reports/metal_eco_nets.txt w]
puts $handle "new [join [lsort [lmap name [dict keys $after_routes] {expr {[dict exists $before_routes $name] ? [continue] : $name}}]]]"
puts $handle "touched [join [lsort $touched_existing]]"
puts $handle "moved [join [lsort $neighbours]]"
close $handle
set log [open $reports/metal_eco.rpt a]
puts $log "metal eco: [expr {[dict size $after_routes] - [dict size $before_routes]}] new nets,\
    [llength $rerouted] existing nets with new wiring: [llength $touched_existing] touched by the patch and\
    [llength $neighbours] that the router moved beside them"
close $log

set layouts [list $kit/gds/sg13g2_stdcell.gds $sram_views/gds/$sram_master.gds]
set empty "^(${engine_master}|RM_IHPSG13_1P_BITKIT_16x2_.*)\$"
write_gds -tech $kit_lyt -cells $layouts -allow_empty $empty $out/final_own.gds
