# a routed layout is timed on the parasitics that sign-off extracts, one file a corner
proc load_parasitics {} {
    global build extractor timing_corners sdc
    set folder $build/parasitics
    file mkdir $folder
    file delete {*}[glob -nocomplain $folder/*.spef $folder/*.rpt]
    write_def $folder/layout.def
    set ::env(EXTRACT_DEF) $folder/layout.def
    set ::env(EXTRACT_FOLDER) $folder
    exec $extractor -no_init -threads 1 -exit flow/extract.tcl >& $folder/extract.log

    # the layout tool computes no transition on a net held constant, such as a tie
    # cell's buffered net, which sign-off limits too, so OpenROAD lists the violators
    exec $extractor -no_init -threads 1 -exit flow/slews.tcl >& $folder/slews.log
    foreach corner $timing_corners {
        set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $folder/$corner.spef
    }

    # the port budgets count from the registers' mean clock arrival, which the
    # constraints find only once the clock nets have their parasitics
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
