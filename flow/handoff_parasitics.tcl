source flow/settings.tcl

set kit $::env(HANDOFF_KIT)
set out $::env(HANDOFF_OUT)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
if {$level eq "rrf_top"} {
    read_lef $engine_views/$engine_master.lef
}
read_def $build/final.def

# the technology LEF's cut resistances, which sign-off extracts with
set handle [open $kit/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer eq ""} {
        continue
    } elseif {[regexp {^TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {$line eq "END $layer"} {
        set layer ""
    }
}
close $handle

# the kit's rules are nominal, and each corner scales their capacitance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set nominal $out/${level}_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "no capacitance unit of 1 PF in the SPEF extracted from $build/final.def"
    }
    set handle [open $out/${level}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
