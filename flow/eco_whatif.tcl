source flow/settings.tcl
source flow/eco_kit.tcl

# the frozen kit's cells, since the frozen layout still holds the banned ones
set corners {slow fast}
set out $::env(ECO_OUT)
file mkdir $out
open_level $platform/lef $platform/lib $build/final.odb $corners

set results {}
load_parasitics $out/raised $corners $platform/lef/sg13g2_stdcell.lef $platform/lib
lappend results {*}[timing_summary raised $corners]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -scene slow \
    -fields {slew cap fanout} -digits 3 > $out/raised_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -scene fast \
    -digits 3 > $out/raised_hold.rpt

# every banned instance in place at its replacement; the wires stay as routed, with
# their raised parasitics, because the new pins short the old wires and extraction
# refuses the layout
set swapped [banned_instances]
set counts [open $out/banned.txt w]
dict for {master insts} $swapped {
    set larger [replacement $master]
    puts $counts [format "%-24s %6d  to %s" $master [llength $insts] $larger]
    foreach inst $insts {
        replace_cell [$inst getName] $larger
    }
}
close $counts

lappend results {*}[timing_summary swapped $corners]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scene slow \
    -fields {slew cap fanout} -digits 3 > $out/swapped_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scene fast \
    -digits 3 > $out/swapped_hold.rpt
foreach corner $corners {
    report_check_types -max_slew -max_capacitance -violators -scene $corner > $out/swapped_limits_$corner.rpt
}

# late and early endpoints after the swap, with the depth of each path
set file [open $out/swapped_ends.txt w]
foreach {kind corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 0.03 -scene $corner] {
        set cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr cells
            }
        }
        puts $file [format "%s %s %7.3f %3d %s" $kind $corner [get_property $path slack] $cells \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $file

# sign-off's timer's slews of the frozen layout, which count the nets that tie cells
# hold constant
lappend results "frozen slow slews as sign-off reads them: [llength [slow_slews $out/raised]]"
set file [open $out/results.txt w]
puts $file [join $results \n]
close $file
puts [join $results \n]
