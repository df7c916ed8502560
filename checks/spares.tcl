source flow/settings.tcl
source flow/spare_checks.tcl

set def $::env(SPARES_DEF)
if {![file exists $def]} {
    error "spares: $def is missing"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
lassign [dict get $corner_libs slow] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "spares: $def holds [$block getName], not $level"
}

# groups by the number in their names
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> number]} {
        dict lappend groups [scan $number %d] [$inst getName]
    }
}
if {![dict size $groups]} {
    error "spares: no instance named ${spare_prefix}NN_* in $def"
}
set groups [lmap number [lsort -integer [dict keys $groups]] {dict get $groups $number}]

# registers other than the spare flops, and the SRAMs
set insts {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend insts $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend insts $inst
    }
}

check_spare_supplies $block [concat {*}$groups] stdout
check_spare_reach $block $groups $insts [dict get $spare_reaches $level] stdout
puts "PASS spares/$level: [llength $groups] spare groups, supplies and reach"
