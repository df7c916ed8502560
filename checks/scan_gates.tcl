source flow/settings.tcl
source flow/scan_gates.tcl

set input $::env(SCAN_GATES_INPUT)
set top $level
if {[info exists ::env(SCAN_GATES_TOP)]} {
    set top $::env(SCAN_GATES_TOP)
}
set minimum 1
if {[info exists ::env(SCAN_GATES_MINIMUM)]} {
    set minimum $::env(SCAN_GATES_MINIMUM)
}

if {![file exists $input]} {
    puts "FAIL scan gates: $input is missing"
    exit 1
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_verilog $input
    link_design $top
}
set block [ord::get_db_block]

# the scan stage's own connection, for a netlist that comes straight from synthesis
if {[info exists ::env(SCAN_GATES_WRITE)]} {
    connect_gate_enables $block $scan_gate_masters
    write_verilog $::env(SCAN_GATES_WRITE)
}

if {[catch {check_gate_enables $block $scan_gate_masters $minimum} message]} {
    puts "FAIL $message"
    exit 1
}
puts "PASS scan gates: $input"
