source flow/settings.tcl

set folder $::env(CHECK_PARASITICS)
file mkdir $folder
foreach corner [dict keys $corner_libs] {
    file delete $folder/$corner.spef
}

# a routed layout is extracted as sign-off extracts it, a placed one estimated
if {$::env(CHECK_PARASITICS_FROM) eq "routing"} {
    set ::env(EXTRACT_DEF) $::env(CHECK_DEF)
    set ::env(EXTRACT_FOLDER) $folder
    source flow/extract.tcl
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_views/lef/$sram_master.lef
    lassign [dict get $corner_libs slow] cell_lib macro_lib
    read_liberty $platform/lib/$cell_lib
    read_liberty $sram_views/lib/$macro_lib
    if {$level eq "rrf_top"} {
        read_lef $engine_views/$engine_master.lef
        read_liberty $engine_views/${engine_master}_slow.lib
    }
    read_def $::env(CHECK_DEF)
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # one nominal estimate stands for every corner
    set timing_corners typ
    source flow/rc.tcl
    estimate_parasitics -placement -spef_file $folder/nominal.spef
    foreach corner [dict keys $corner_libs] {
        file link -symbolic $folder/$corner.spef nominal.spef
    }
}
puts "parasitics of $level from the $::env(CHECK_PARASITICS_FROM) of [file tail $::env(CHECK_DEF)] in $folder"
