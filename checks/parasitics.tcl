source flow/settings.tcl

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
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# a routed layout is extracted, a placed one estimated
set folder $::env(CHECK_PARASITICS)
file mkdir $folder
foreach corner [dict keys $corner_libs] {
    file delete $folder/$corner.spef
}
if {$::env(CHECK_PARASITICS_FROM) eq "routing"} {
    # The kit's extraction rules are nominal only. The slow corner takes 1.12 times
    # their capacitance and the fast corner 0.88 times, as sign-off derives max and min
    # RC. Each adjust_rc scales the extracted values, not those of the one before.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $folder/slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $folder/fast.spef
} else {
    estimate_parasitics -placement -spef_file $folder/nominal.spef
    foreach corner [dict keys $corner_libs] {
        file link -symbolic $folder/$corner.spef nominal.spef
    }
}
puts "parasitics of $level from the $::env(CHECK_PARASITICS_FROM) of [file tail $::env(CHECK_DEF)] in $folder"
