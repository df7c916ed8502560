set kit $::env(ECO_KIT)
set kit_rules $kit/IHP_rcx_patterns.rules
set mode func
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}

# masters that the updated kit no longer has
set handle [open $kit/banned.txt]
set banned_cells [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $banned_cells]} {
    error "$kit/banned.txt names no master"
}

# the delay cells come in one size only, so the smallest buffer that the updated kit
# keeps takes their place
set delay_stand_in sg13g2_buf_2

# the next size of a banned master's family that the updated kit keeps
proc replacement {master} {
    global banned_cells delay_stand_in
    if {[string match sg13g2_dlygate* $master]} {
        return $delay_stand_in
    }
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        error "no drive strength in the name $master"
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${family}_(\\d+)\$" $name -> other] || $other <= $size || $name in $banned_cells} continue
            if {$best eq "" || $other < $best_size} {
                set best $name
                set best_size $other
            }
        }
    }
    if {$best eq ""} {
        error "no larger size of $master that the updated kit keeps"
    }
    return $best
}

# LEFs, each corner's Liberty and the routed database; the cell views come from
# lef_dir and lib_dir, so that the frozen kit can be read as well as the updated one
proc open_level {lef_dir lib_dir db corners} {
    global level sram_views sram_master engine_views engine_master corner_libs
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    read_lef $sram_views/lef/$sram_master.lef
    if {$level eq "rrf_top"} {
        read_lef $engine_views/$engine_master.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        lassign [dict get $corner_libs $corner] cell_lib macro_lib
        read_liberty {*}$scene $lib_dir/$cell_lib
        read_liberty {*}$scene $sram_views/lib/$macro_lib
        if {$level eq "rrf_top"} {
            read_liberty {*}$scene $engine_views/${engine_master}_$corner.lib
        }
    }
    read_db $db
}

set constraints constraints/${level}_$mode.sdc
proc read_constraints {} {
    global constraints
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
}

# cut resistances of the technology LEF, which the estimates' via values replace
proc lef_cut_resistances {lef} {
    set handle [open $lef]
    set layer ""
    set cut 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*LAYER\s+(\w+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $handle
}

# parasitics as sign-off extracts them: OpenROAD extracts the layout with the updated
# kit's rules, each corner scales the nominal capacitance, and the same session lists
# the slews over their limit at the first corner. The constraints are read again,
# since the port budgets count from the registers' mean clock arrival.
proc load_parasitics {folder corners cell_lef lib_dir} {
    set extractor openroad
    if {[info exists ::env(FLOW_OPENROAD)]} {
        set extractor $::env(FLOW_OPENROAD)
    }
    file mkdir $folder
    file delete -force {*}[glob -nocomplain $folder/*.spef $folder/slews.rpt]
    write_def $folder/layout.def
    set ::env(EXTRACT_DEF) $folder/layout.def
    set ::env(EXTRACT_FOLDER) $folder
    set ::env(EXTRACT_CORNERS) $corners
    set ::env(EXTRACT_CELL_LEF) $cell_lef
    set ::env(EXTRACT_LIB_DIR) $lib_dir
    exec $extractor -no_init -threads 1 -exit flow/eco_extract.tcl >& $folder/extract.log
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $folder/$corner.spef
    }
    read_constraints
}

# pins that sign-off's timer finds over their transition limit, from the list that
# load_parasitics leaves
proc slow_slews {folder} {
    set handle [open $folder/slews.rpt]
    set pins [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} [read $handle]]
    close $handle
    return [lsort -unique $pins]
}

# pins over their transition or capacitance limit at one corner
proc limit_violations {kind corner} {
    with_output_to_variable text [list report_check_types -$kind -violators -scene $corner]
    return [regexp -all -line {VIOLATED} $text]
}

# worst setup and hold at each corner, and the pins over their transition or load
# limit; with a folder of load_parasitics, the slews at the first corner are those
# that sign-off's timer reads
proc timing_summary {label corners {folder ""}} {
    set lines {}
    foreach corner $corners {
        set slews [limit_violations max_slew $corner]
        if {$folder ne "" && $corner eq [lindex $corners 0]} {
            set slews [llength [slow_slews $folder]]
        }
        lappend lines [format "%-12s %-5s setup %7.3f  hold %7.3f  max_slew %4d  max_cap %4d" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
            $slews [limit_violations max_capacitance $corner]]
    }
    return $lines
}

# instances of banned masters, by master
proc banned_instances {} {
    global banned_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned_cells} {
            dict lappend found $master $inst
        }
    }
    return $found
}
