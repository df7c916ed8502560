if {$argc < 4 || ![string is integer -strict [lindex $argv 1]]} {
    puts stderr "usage: hold_sweep.tcl FOLDER WORST_COUNT LOAD LOAD ..."
    exit 1
}
set folder [lindex $argv 0]
set worst_count [lindex $argv 1]
set loads [lrange $argv 2 end]

# a slack change smaller than this is rounding in the report
set tolerance 0.0005

# worst hold path to each endpoint pin of a full report: slack, data arrival, the
# launch and capture clock arrivals and the capture clock pin
proc read_paths {report} {
    set paths [dict create]
    set handle [open $report]
    set number 0
    set path {}
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
            set path [dict create startpoint $startpoint pin "" launch "" capture "" capture_pin "" arrival ""]
            set side launch
        } elseif {![dict size $path]} {
            continue
        } elseif {[regexp {^\s+-?[\d.]+\s+(-?[\d.]+)\s+clock network delay} $line -> time]} {
            if {[dict get $path $side] eq ""} {
                dict set path $side $time
            }
        } elseif {[regexp {^\s+(?:-?[\d.]+\s+)?-?[\d.]+ [\^v] (\S+) \(} $line -> pin]} {
            if {$side eq "launch"} {
                dict set path pin $pin
            } elseif {[dict get $path capture_pin] eq ""} {
                dict set path capture_pin $pin
            }
        } elseif {[regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time] && $side eq "launch"} {
            dict set path arrival $time
            set side capture
        } elseif {[regexp {^\s+(-?[\d.]+)\s+slack \(} $line -> slack]} {
            set pin [dict get $path pin]
            if {$pin eq "" || [dict get $path arrival] eq ""} {
                puts stderr "$report:$number: a path without endpoint pin or data arrival"
                exit 1
            }
            # an instance is an endpoint once for each data pin, and the worst comes first
            if {![dict exists $paths $pin]} {
                dict set path slack $slack
                dict set paths $pin $path
            }
            set path {}
        }
    }
    close $handle
    if {![dict size $paths]} {
        puts stderr "no paths in $report"
        exit 1
    }
    return $paths
}

set runs [lmap load $loads {read_paths $folder/$load.rpt}]
set common [dict keys [lindex $runs 0]]
foreach run [lrange $runs 1 end] {
    set common [lmap pin $common {expr {[dict exists $run $pin] ? $pin : [continue]}}]
}

proc slacks {pin} {
    global runs
    return [lmap run $runs {dict get $run $pin slack}]
}

# endpoints whose slack does not move one way as the load grows, and by how much a
# load between the ends is worse than both
set turns {}
set low_count 0
set low_rising 0
set low_falling 0
foreach pin $common {
    set values [slacks $pin]
    set rising 0
    set falling 0
    foreach before [lrange $values 0 end-1] after [lrange $values 1 end] {
        if {$after - $before > $tolerance} {
            set rising 1
        } elseif {$before - $after > $tolerance} {
            set falling 1
        }
    }
    set lowest [tcl::mathfunc::min {*}$values]
    if {$lowest < 0.1} {
        incr low_count
        if {$rising && !$falling} {
            incr low_rising
        } elseif {$falling && !$rising} {
            incr low_falling
        }
    }
    if {$rising && $falling} {
        set ends [expr {min([lindex $values 0], [lindex $values end])}]
        set between [tcl::mathfunc::min {*}[lrange $values 1 end-1]]
        lappend turns [list [expr {$ends - $between}] $lowest $pin $values]
    }
}
set turns [lsort -real -decreasing -index 0 $turns]

proc turn_line {turn} {
    lassign $turn excess lowest pin values
    set line "  $pin: [join [lmap value $values {format %.4f $value}] " "]"
    if {$excess > 0} {
        append line ", [format %.4f $excess] ns under the worse end"
    }
    return $line
}

puts "loads: $loads"
puts "endpoint pins under the report's limit at every load: [llength $common]"
foreach load $loads run $runs {
    set worst [tcl::mathfunc::min {*}[lmap pin [dict keys $run] {dict get $run $pin slack}]]
    puts "worst hold at $load: [format %.4f $worst] ns"
}
puts "under 0.1 ns at some load: $low_count, of which rising $low_rising, falling $low_falling,\
    turning [expr {$low_count - $low_rising - $low_falling}]"
puts "turning by more than $tolerance ns: [llength $turns]"
foreach turn [lrange $turns 0 9] {
    puts [turn_line $turn]
}
puts "turning under 0.1 ns:"
foreach turn [lsort -real -index 1 $turns] {
    if {[lindex $turn 1] >= 0.1} break
    puts [turn_line $turn]
}

# the worst ports and the worst register and SRAM pins at the last load, at every load
set last [lindex $runs end]
set ranked [lsort -real -index 1 [lmap pin $common {list $pin [dict get $last $pin slack]}]]
set ports [lmap entry $ranked {expr {[string first / [lindex $entry 0]] < 0 ? [lindex $entry 0] : [continue]}}]
set pins [lmap entry $ranked {expr {[string first / [lindex $entry 0]] >= 0 ? [lindex $entry 0] : [continue]}}]
puts ""
puts "endpoint, then per load: slack, data arrival, launch clock, capture clock (ns), capture pin"
foreach pin [concat [lrange $ports 0 $worst_count-1] [lrange $pins 0 $worst_count-1]] {
    puts "$pin from [dict get $last $pin startpoint]"
    foreach load $loads run $runs {
        set path [dict get $run $pin]
        set clocks [lmap key {launch capture} {
            if {[dict get $path $key] eq ""} {
                string cat -
            } else {
                format %.4f [dict get $path $key]
            }
        }]
        puts [format "  %-8s %.4f %.4f %s %s" $load [dict get $path slack] [dict get $path arrival] [join $clocks " "] \
            [dict get $path capture_pin]]
    }
}
