set input_db $::env(FLOW_BUILD)/3_pins.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# mux-d twins keep the flop's name and connections, and SCD waits for the stitch
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {[dict exists $scan_twins $plain]} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    } elseif {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
}
puts "scan swap: $swapped flops"

if {$scan_gate_enable} {
    source flow/scan_gates.tcl
    connect_gate_enables $block $scan_gate_masters
    check_gate_enables $block $scan_gate_masters $scan_gate_minimum
}

write_db $build/4_scan_swap.odb
