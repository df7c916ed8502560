source flow/settings.tcl

# the updated kit's views and raised rules, for the ECO's layouts
set kit_lef $platform/lef
set rules $platform/rcx_patterns.rules
if {[info exists ::env(EXTRACT_KIT)]} {
    set kit_lef $::env(EXTRACT_KIT)/lef
    set rules $::env(EXTRACT_KIT)/IHP_rcx_patterns.rules
}
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances as the technology LEF gives them
source flow/rc_layers.tcl
dict for {cut ohms} $via_rc {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$ohms * 1000}]
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set folder $::env(EXTRACT_FOLDER)
write_spef $folder/nominal.spef

# the kit's rules are nominal, and each corner scales their capacitance
set handle [open $folder/nominal.spef]
set text [read $handle]
close $handle
dict for {corner scale} $extraction_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $folder/nominal.spef"
    }
    set handle [open $folder/$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
