source flow/settings.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(FLOW_CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram_master.lef
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib
read_liberty $sram_views/lib/$macro_lib
read_db $build/final.odb

# parasitics of this corner as sign-off extracts them, so that the top sees the
# partition's latency as sign-off and flat timing do
set folder $build/views/parasitics_$corner
file mkdir $folder
write_def $folder/layout.def
set ::env(EXTRACT_DEF) $folder/layout.def
set ::env(EXTRACT_FOLDER) $folder
exec $extractor -no_init -threads 1 -exit flow/extract.tcl >& $folder/extract.log
read_spef $folder/$corner.spef

# the port drivers name the slow library, so the view's constraints leave them out;
# they are read after the parasitics, because the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $build/views/${level}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    # the registers' mean latency from the clock pin, for the top's trunk, with the pin
    # driven by the cell that the top puts beside it
    set_driving_cell -lib_cell $partition_clock_leaf -pin X [get_ports clk]
    set file [open $build/views/${level}_clock.txt w]
    puts $file "register_mean_ns slow [format %.4f [mean_clock_arrival clk]]"
    close $file

    # the abstract closes every layer in use over the partition, clipped to its edge,
    # since the blockage it writes reaches 0.63 um past the edge and shuts the top's
    # wires out of the Metal4 pins there
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set file [open $build/views/$level.lef]
    set lines [split [read $file] "\n"]
    close $file
    set inside 0
    set clipped {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
                [expr {min($x1, $width)}] [expr {min($y1, $height)}] $tail]
        } elseif {[string trim $line] eq "END"} {
            set inside 0
        }
        lappend clipped $line
    }
    set file [open $build/views/$level.lef w]
    puts -nonewline $file [join $clipped "\n"]
    close $file

    # the top's antenna check and repair know a partition's gates only by the gate and
    # diffusion areas on its pins, so a figure that the writer leaves out is added from
    # the layout, and one that disagrees with the layout stops the step
    set lef $build/views/$level.lef
    source flow/abstract_antennas.tcl
}
