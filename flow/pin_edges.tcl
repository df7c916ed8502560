#!/usr/bin/env tclsh
package require textutil::split

proc fail {message} {
    puts stderr $message
    exit 1
}

proc thousands {value} {
    set text [format %.2f $value]
    regexp {^(-?)(\d+)(\.\d+)$} $text -> sign whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $sign$whole$fraction
}

proc table {header rows} {
    set widths {}
    for {set column 0} {$column < [llength $header]} {incr column} {
        set width 0
        foreach row [list $header {*}$rows] {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines {}
    foreach row [list $header {*}$rows] {
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    return [join [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule] \n]
}

proc rounded {value} {
    return [expr {round($value * 1000) / 1000.0}]
}

if {$argc != 1} { fail "usage: tclsh flow/pin_edges.tcl DEF" }
set path [lindex $argv 0]
if {[catch {open $path r} handle]} { fail "$path: $handle" }
set text [read $handle]
close $handle

if {![regexp -lineanchor {^UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$path: no distance units" }
if {![regexp -lineanchor {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> die_x0 die_y0 die_x1 die_y1]} {
    fail "$path: no rectangular DIEAREA"
}
set from [string first "\nPINS " $text]
set to [string first "\nEND PINS" $text]
if {$from < 0 || $to < $from} { fail "$path: no PINS section" }
set section [string range $text [string first "\n" $text $from+1] $to]

# pins with their shapes in die coordinates
set pins {}
foreach entry [lrange [textutil::split::splitx $section {\n\s*- }] 1 end] {
    set name [lindex [regexp -inline {\S+} $entry] 0]
    set direction inout
    regexp {\+ DIRECTION (\w+)} $entry -> direction
    set use signal
    regexp {\+ USE (\w+)} $entry -> use
    set ports [lrange [textutil::split::splitx $entry {\+ PORT}] 1 end]
    if {![llength $ports]} { set ports [list $entry] }
    set shapes {}
    foreach port $ports {
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $port -> x y orientation]} {
            fail "$path: pin $name is not placed"
        }
        if {$orientation ne "N"} { fail "$path: pin $name has orientation $orientation, only N is read" }
        foreach {- layer x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
            lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    lappend pins [list $name [string tolower $direction] [string tolower $use] $shapes]
}

# signal pins grouped by edge and bus
set groups [dict create]
set group_direction [dict create]
set group_indices [dict create]
set group_layers [dict create]
set group_offsets [dict create]
set supplies {}
foreach pin $pins {
    lassign $pin name direction use shapes
    if {$use in {power ground}} {
        lappend supplies $pin
        continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    set touches {}
    if {$y1 >= $die_y1} { lappend touches [list north [expr {($x0 + $x1) / 2.0}]] }
    if {$x1 >= $die_x1} { lappend touches [list east [expr {($y0 + $y1) / 2.0}]] }
    if {$y0 <= $die_y0} { lappend touches [list south [expr {($x0 + $x1) / 2.0}]] }
    if {$x0 <= $die_x0} { lappend touches [list west [expr {($y0 + $y1) / 2.0}]] }
    if {[llength $touches] != 1} { fail "$path: pin $name is on no single edge of the die" }
    lassign [lindex $touches 0] edge offset

    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set key [list $edge $base]
    if {![dict exists $groups $key]} {
        dict set groups $key {}
        dict set group_direction $key $direction
    }
    if {$index ne ""} { dict lappend group_indices $key $index }
    dict lappend group_layers $key {*}[lmap shape $shapes {lindex $shape 0}]
    dict lappend group_offsets $key [expr {$offset / $units}]
}
if {![dict size $groups]} { fail "$path: no signal pins" }

set summary {}
set detail {}
foreach edge {north east south west} {
    set bases {}
    foreach key [dict keys $groups] {
        lassign $key side base
        if {$side eq $edge} { lappend bases [list $base [tcl::mathfunc::min {*}[dict get $group_offsets $key]]] }
    }
    if {![llength $bases]} continue
    set all {}
    foreach entry [lsort -real -index 1 $bases] {
        set base [lindex $entry 0]
        set key [list $edge $base]
        set offsets [dict get $group_offsets $key]
        lappend all {*}$offsets
        set bits $base
        if {[dict exists $group_indices $key]} {
            set indices [dict get $group_indices $key]
            set bits "$base\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        }
        lappend detail [list $edge $bits [llength $offsets] [dict get $group_direction $key] \
            [join [lsort -unique [dict get $group_layers $key]]] \
            [thousands [tcl::mathfunc::min {*}$offsets]] [thousands [tcl::mathfunc::max {*}$offsets]]]
    }
    lappend summary [list $edge [llength $all] [thousands [tcl::mathfunc::min {*}$all]] [thousands [tcl::mathfunc::max {*}$all]]]
}

puts ".. generated by flow/pin_edges.tcl from $path"
puts ""
puts [table {edge pins {from um} {to um}} $summary]
puts ""
puts [table {edge group pins direction layers {from um} {to um}} $detail]
puts ""

# straps that run the die's whole width or height
set rows {}
foreach pin $supplies {
    lassign $pin name - - shapes
    set straps [dict create]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 <= $die_x0 && $x1 >= $die_x1} {
            dict set straps [list $layer horizontal] [list $y0 $y1] {}
        } elseif {$y0 <= $die_y0 && $y1 >= $die_y1} {
            dict set straps [list $layer vertical] [list $x0 $x1] {}
        }
    }
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $straps]]] {
        lassign $key layer direction
        set spans [lsort -integer -index 0 [lsort -integer -index 1 [dict keys [dict get $straps $key]]]]
        set centers [lmap span $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $units}}]
        set pitches [lsort -real -unique [lmap a [lrange $centers 0 end-1] b [lrange $centers 1 end] {rounded [expr {$b - $a}]}]]
        set widths [lsort -real -unique [lmap span $spans {rounded [expr {double([lindex $span 1] - [lindex $span 0]) / $units}]}]]
        set pitch [join [lmap value $pitches {format %g $value}] /]
        if {$pitch eq ""} { set pitch - }
        lappend rows [list $name $layer $direction [llength $spans] [join [lmap value $widths {format %g $value}] /] \
            $pitch [thousands [lindex $centers 0]] [thousands [lindex $centers end]]]
    }
}
if {[llength $rows]} {
    puts [table {supply layer direction straps {width um} {pitch um} {first um} {last um}} $rows]
}
