source flow/settings.tcl
source flow/eco_kit.tcl

set folder $::env(EXTRACT_FOLDER)
set corners $::env(EXTRACT_CORNERS)
set slew_corner [lindex $corners 0]

# the cells' LEF is the frozen kit's while the layout still holds banned masters
read_lef $kit/lef/sg13g2_tech.lef
read_lef $::env(EXTRACT_CELL_LEF)
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
lassign [dict get $corner_libs $slew_corner] cell_lib macro_lib
read_liberty $::env(EXTRACT_LIB_DIR)/$cell_lib
read_liberty $sram_views/lib/$macro_lib
if {$level eq "rrf_top"} {
    read_liberty $engine_views/${engine_master}_$slew_corner.lib
}
read_def $::env(EXTRACT_DEF)
lef_cut_resistances $kit/lef/sg13g2_tech.lef

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rules
write_spef $folder/nominal.spef

# each corner scales the nominal capacitance
set handle [open $folder/nominal.spef]
set text [read $handle]
close $handle
foreach corner $corners {
    set scale 1.0
    if {[dict exists $extraction_scale $corner]} {
        set scale [dict get $extraction_scale $corner]
    }
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $folder/nominal.spef"
    }
    set handle [open $folder/$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}

# slews as sign-off's timer reads them, because the layout tool gives no slew to a
# net that tie cells hold constant, however long its wire
read_spef $folder/$slew_corner.spef
read_constraints
report_check_types -max_slew -violators -no_line_splits -digits 4 > $folder/slews.rpt
