#!/usr/bin/env tclsh
package require csv

set usage "usage: tclsh checks/eco_changes.tcl FROZEN_DEF ECO_DEF --banned FILE --csv FILE --summary FILE
  ?--cells PATTERN? ?--ignore PATTERN,...? ?--keep SHARE? ?--level NAME?
  changed instances of an ECO layout against its frozen layout, by instance name"

set options [dict create cells sg13g2_* ignore sg13g2_fill_*,sg13g2_decap_* keep 0.90 level ""]
set positional {}
for {set index 0} {$index < $argc} {incr index} {
    set word [lindex $argv $index]
    if {[regexp {^--(banned|cells|ignore|keep|csv|summary|level)$} $word -> option] && $index + 1 < $argc} {
        dict set options $option [lindex $argv [incr index]]
    } elseif {[string match --* $word]} {
        puts stderr "$usage\nunknown option or missing value: $word"
        exit 2
    } else {
        lappend positional $word
    }
}
if {[llength $positional] != 2 || ![dict exists $options banned] || ![dict exists $options csv]
        || ![dict exists $options summary] || ![string is double -strict [dict get $options keep]]} {
    puts stderr $usage
    exit 2
}
lassign $positional frozen_def eco_def
set level [dict get $options level]
set keep [dict get $options keep]
set cells [dict get $options cells]
set ignored [lsearch -all -inline -not -exact [split [dict get $options ignore] ,] {}]

proc abort {message} {
    puts "FAIL eco_changes $::level: $message"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path r} handle]} { abort $handle }
    set text [read $handle]
    close $handle
    return $text
}

# {name {master ?x y orientation?}} of every component of a DEF
proc read_components {path} {
    set text [read_text $path]
    set header [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set from [string first ";" $text $header]
    if {$header < 0 || $end < $from
            || ![regexp {^COMPONENTS\s+(\d+)\s*;$} [string range $text $header+1 $from] -> expected]} {
        abort "$path: no COMPONENTS section"
    }
    set components [dict create]
    foreach statement [split [string range $text $from+1 $end] ";"] {
        set words [lsearch -all -inline -not -exact [split $statement " \t\r\n"] {}]
        if {![llength $words]} continue
        lassign $words dash name master
        if {$dash ne "-" || [llength $words] < 3} {
            abort "$path: unreadable component: [string range [string trim $statement] 0 79]"
        }
        set place [list $master]
        set at -1
        foreach keyword {PLACED FIXED COVER} {
            set found [lsearch -exact $words $keyword]
            if {$found >= 0 && ($at < 0 || $found < $at)} { set at $found }
        }
        if {$at > 2 && [lindex $words $at-1] eq "+" && [lindex $words $at+1] eq "("
                && [string is integer -strict [set x [lindex $words $at+2]]]
                && [string is integer -strict [set y [lindex $words $at+3]]]
                && [lindex $words $at+4] eq ")" && [llength $words] > $at + 5} {
            lappend place [scan $x %d] [scan $y %d] [lindex $words $at+5]
        } elseif {[regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orientation]} {
            lappend place [scan $x %d] [scan $y %d] $orientation
        }
        dict set components [string map {\\ {}} $name] $place
    }
    if {[dict size $components] != $expected} {
        abort "$path: [dict size $components] components read, the section declares $expected"
    }
    return $components
}

proc matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# the hierarchy above an instance, cut at the last divider outside brackets
proc unit_of {name} {
    set depth 0
    set cut -1
    set index 0
    foreach char [split $name ""] {
        switch -- $char {
            \[ { incr depth }
            \] { incr depth -1 }
            . - / { if {$depth == 0} { set cut $index } }
        }
        incr index
    }
    if {$cut > 0} { return [string range $name 0 $cut-1] }
    return "(top level)"
}

set banned [dict create]
foreach master [split [string trim [read_text [dict get $options banned]]]] {
    if {$master ne ""} { dict set banned $master 1 }
}
if {![dict size $banned]} { abort "[dict get $options banned] names no master" }
set frozen [read_components $frozen_def]
set eco [read_components $eco_def]

set rows {}
set kinds [dict create]
set units [dict create]
set base 0
set kept 0
set macro_changes {}
foreach name [lsort -unique [concat [dict keys $frozen] [dict keys $eco]]] {
    set before [expr {[dict exists $frozen $name] ? [dict get $frozen $name] : ""}]
    set after [expr {[dict exists $eco $name] ? [dict get $eco $name] : ""}]
    set master [lindex [expr {$before ne "" ? $before : $after}] 0]
    set before_master [lindex $before 0]
    set after_master [lindex $after 0]
    if {[matches $master $ignored] && ($after eq "" || [matches $after_master $ignored])} continue
    if {![matches $master [list $cells]]} {
        if {$before ne $after} { lappend macro_changes $name }
        continue
    }
    if {$before ne "" && ![dict exists $banned $before_master]} {
        incr base
        if {$after eq $before} { incr kept }
    }

    # spare cells that the ECO places are no change of the frozen design
    set moved ""
    if {$before eq "" && [string match spare_* $name]} {
        set kind "added spare"
    } elseif {$before eq ""} {
        set kind added
    } elseif {$after eq ""} {
        set kind removed
    } else {
        set moved [expr {[lrange $before 1 end] ne [lrange $after 1 end] ? "yes" : "no"}]
        if {[dict exists $banned $after_master]} {
            set kind banned
        } elseif {[dict exists $banned $before_master]} {
            set kind swapped
        } elseif {$before_master ne $after_master} {
            set kind resized
        } elseif {$moved eq "yes"} {
            set kind moved
        } else {
            continue
        }
    }
    set label [expr {$kind in {swapped resized} ? "$kind, moved $moved" : $kind}]
    dict incr kinds $label
    if {$kind ne "added spare"} {
        set unit [unit_of $name]
        set count [expr {[dict exists $units $unit $kind] ? [dict get $units $unit $kind] : 0}]
        dict set units $unit $kind [incr count]
    }
    lappend rows [list $name $before_master $after_master $moved $kind]
}

set origin "# generated by checks/eco_changes.tcl from $frozen_def and $eco_def"
set handle [open [dict get $options csv] w]
puts $handle $origin
puts $handle [csv::join {instance frozen_master eco_master moved change}]
foreach row $rows { puts $handle [csv::join $row] }
close $handle

set left {}
dict for {name place} $eco {
    if {[dict exists $banned [lindex $place 0]]} { lappend left $name }
}
set left [lsort $left]
set share [expr {$base ? double($kept) / $base : 0.0}]
set lines [list $origin \
    "standard cells without a banned master in the frozen layout: $base" \
    [format "kept with their master and place: %d (%.2f%%, at least %.0f%%)" $kept [expr {100 * $share}] [expr {100 * $keep}]] \
    "banned instances left: [llength $left]" \
    "macros changed: [llength $macro_changes]" \
    "" \
    "changes by kind:"]
foreach label [lsort [dict keys $kinds]] {
    lappend lines [format "  %-22s %7d" $label [dict get $kinds $label]]
}
set columns {swapped 8 resized 8 moved 6 added 6 removed 8 banned 7}
set heading [format "  %-60s" unit]
dict for {column width} $columns { append heading [format " %*s" $width $column] }
lappend lines "" "changes by unit:" $heading
foreach unit [lsort [dict keys $units]] {
    set line [format "  %-60s" $unit]
    dict for {column width} $columns {
        set count [expr {[dict exists $units $unit $column] ? [dict get $units $unit $column] : 0}]
        append line [format " %*d" $width $count]
    }
    lappend lines $line
}
set handle [open [dict get $options summary] w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 1 4] \n]

set failures {}
if {$base == 0} {
    lappend failures "no standard cell without a banned master in the frozen layout"
} elseif {$share < $keep} {
    lappend failures [format "%.2f%% of the other standard cells kept, under %.0f%%" [expr {100 * $share}] [expr {100 * $keep}]]
}
if {[llength $left]} {
    set first [lindex $left 0]
    lappend failures "[llength $left] banned instances left, such as $first ([lindex [dict get $eco $first] 0])"
}
if {[llength $macro_changes]} {
    lappend failures "[llength $macro_changes] macros changed, such as [lindex $macro_changes 0]"
}
foreach failure $failures {
    puts "FAIL eco_changes $level: $failure"
}
if {![llength $failures]} { puts "PASS eco_changes $level" }
exit [expr {[llength $failures] ? 1 : 0}]
