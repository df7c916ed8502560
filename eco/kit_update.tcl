#!/usr/bin/env tclsh

set usage "usage: tclsh eco/kit_update.tcl OUT_DIR ?KIND FILE?
  with KIND FILE, only that one view is written, from FILE
  kinds: tech_lef cell_lef liberty rules gds netlist"

set banned {
    sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_nand2b_1 sg13g2_nor2b_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set raised_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set capacitance_scale 1.12

set liberty_corners {
    slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
    slow_1p35V_125C typ_1p50V_25C fast_1p65V_m40C
}

proc fail {message} {
    puts stderr "kit_update: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path]} { fail "no file $path" }
    set handle [open $path r]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    fconfigure $handle -translation binary
    puts -nonewline $handle $text
    close $handle
}

proc scaled {value} {
    if {![string is double -strict $value]} { fail "not a number: $value" }
    return [format %.6g [expr {$value * $::capacitance_scale}]]
}

proc cut {text ranges} {
    set kept {}
    set from 0
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range first last
        append kept [string range $text $from [expr {$first - 1}]]
        set from [expr {$last + 1}]
    }
    append kept [string range $text $from end]
    return $kept
}

proc note {path count what} {
    puts [format "%-44s %s" [file tail $path] "$count $what"]
}

# a group's closing brace, skipping quoted strings and comments
proc group_end {text open path} {
    set depth 0
    set at $open
    while {[regexp -start $at -indices {[{}"]|/\*} $text token]} {
        set at [lindex $token 0]
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} { return $at }
            }
            "\"" {
                set close [string first "\"" $text [expr {$at + 1}]]
                if {$close < 0} { fail "$path: string at offset $at never ends" }
                set at $close
            }
            default {
                set close [string first "*/" $text [expr {$at + 2}]]
                if {$close < 0} { fail "$path: comment at offset $at never ends" }
                set at [expr {$close + 1}]
            }
        }
        incr at
    }
    fail "$path: group at offset $open never closes"
}

proc line_end {text at} {
    set end [string first "\n" $text $at]
    return [expr {$end < 0 ? [string length $text] - 1 : $end}]
}

# technology lef
proc update_tech_lef {source target} {
    set text [read_text $source]
    set edits {}
    foreach layer $::raised_layers {
        if {![regexp -line -indices "^\\s*LAYER\\s+$layer\\s*$" $text head]} {
            fail "$source: no LAYER $layer"
        }
        if {![regexp -line -start [lindex $head 1] -indices "^\\s*END\\s+$layer\\s*$" $text tail]} {
            fail "$source: LAYER $layer never ends"
        }
        set body [string range $text [lindex $head 1] [lindex $tail 0]]
        foreach keyword {{CAPACITANCE\s+CPERSQDIST} EDGECAPACITANCE} {
            set found [regexp -all -line -indices "^\\s*$keyword\\s+(\\S+)\\s*;" $body whole value]
            if {$found != 1} {
                fail "$source: LAYER $layer has $found [lindex [split $keyword \\] 0] entries, and needs one"
            }
            lassign $value first last
            set offset [lindex $head 1]
            lappend edits [list [expr {$first + $offset}] [expr {$last + $offset}] \
                [scaled [string range $body $first $last]]]
        }
    }
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last value
        set text [string replace $text $first $last $value]
    }
    write_text $target "# written by eco/kit_update.tcl from $source\n$text"
    note $target [llength $edits] "capacitance entries raised ($::raised_layers)"
}

# cell lef
proc update_cell_lef {source target} {
    set text [read_text $source]
    set ranges {}
    foreach cell $::banned {
        set found [regexp -all -line -indices "^MACRO\\s+$cell\\s*$" $text head]
        if {$found != 1} { fail "$source: $found MACRO $cell, and needs one" }
        if {![regexp -line -start [lindex $head 1] -indices "^END\\s+$cell\\s*$" $text tail]} {
            fail "$source: MACRO $cell never ends"
        }
        lappend ranges [list [lindex $head 0] [line_end $text [lindex $tail 1]]]
    }
    write_text $target "# written by eco/kit_update.tcl from $source\n[cut $text $ranges]"
    note $target [llength $ranges] "macros removed"
}

# liberty
proc update_liberty {source target} {
    set text [read_text $source]
    set ranges {}
    foreach cell $::banned {
        set found [regexp -all -line -indices "^\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text head]
        if {$found != 1} { fail "$source: $found cell ($cell) groups, and needs one" }
        set first [expr {[string last "\n" $text [lindex $head 0]] + 1}]
        set last [group_end $text [lindex $head 1] $source]
        lappend ranges [list $first [line_end $text $last]]
    }
    write_text $target "/* written by eco/kit_update.tcl from $source */\n[cut $text $ranges]"
    note $target [llength $ranges] "cells removed"
}

# lvs netlist
proc update_netlist {source target} {
    set text [read_text $source]
    set ranges {}
    foreach cell $::banned {
        set found [regexp -all -line -nocase -indices "^\\.SUBCKT\\s+$cell\\s" $text head]
        if {$found != 1} { fail "$source: $found .SUBCKT $cell, and needs one" }
        if {![regexp -line -nocase -start [lindex $head 1] -indices {^\.ENDS\M.*$} $text tail]} {
            fail "$source: .SUBCKT $cell never ends"
        }
        lappend ranges [list [lindex $head 0] [line_end $text [lindex $tail 1]]]
    }
    foreach cell $::banned {
        if {[regexp -line -nocase "^X.*\\s$cell\\s*$" [cut $text $ranges]]} {
            fail "$source: a remaining subcircuit instantiates $cell"
        }
    }
    write_text $target "* written by eco/kit_update.tcl from $source\n[cut $text $ranges]"
    note $target [llength $ranges] "subcircuits removed"
}

# cell gds: each structure runs from BGNSTR to ENDSTR, and its STRNAME follows BGNSTR
proc update_gds {source target} {
    set data [read_text $source]
    set size [string length $data]
    set ranges {}
    set found {}
    set at 0
    set start -1
    set drop 0
    while {$at < $size} {
        if {[binary scan $data @${at}Sucu length type] != 2 || $length < 4 || $length % 2} {
            fail "$source: no valid record at byte $at"
        }
        if {$type in {6 18}} {
            set payload [string trimright [string range $data [expr {$at + 4}] [expr {$at + $length - 1}]] "\0"]
        }
        switch -- $type {
            5 { set start $at }
            6 {
                set drop [expr {$payload in $::banned}]
                if {$drop} { lappend found $payload }
            }
            7 {
                if {$drop} { lappend ranges [list $start [expr {$at + $length - 1}]] }
                set drop 0
            }
            18 {
                if {$payload in $::banned} { fail "$source: a structure places $payload" }
            }
        }
        incr at $length
        if {$type == 4} break
    }
    foreach cell $::banned {
        set count [llength [lsearch -all -exact $found $cell]]
        if {$count != 1} { fail "$source: $count structures $cell, and needs one" }
    }
    write_text $target [cut [string range $data 0 [expr {$at - 1}]] $ranges]
    note $target [llength $ranges] "structures removed"
}

# Extraction rules (OpenRCX patterns). A table header "Metal N KIND ..." names the
# wire layer N (1 to 5 are Metal1 to Metal5, 6 and 7 TopMetal1 and TopMetal2) and each
# DIST row is "spacing coupling fringe resistance". In every OVER, UNDER, DIAGUNDER
# and OVERUNDER table of layers 1 to 5, coupling and fringe are raised, spacing and
# resistance are kept. RESOVER tables hold resistance alone and are copied as they
# are, since their second column is a spacing. TopMetal1 and TopMetal2 are unchanged.
proc update_rules {source target} {
    set lines [split [read_text $source] "\n"]
    set raise 0
    set layer 0
    set rows -1
    foreach number {1 2 3 4 5} { set count($number) 0 }
    set output {}
    set index 0
    foreach line $lines {
        incr index
        set words [regexp -all -inline {\S+} $line]
        if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\M} $line -> layer kind]} {
            set raise [expr {$kind ne "RESOVER" && $layer >= 1 && $layer <= 5}]
        } elseif {[regexp {^DIST count (\d+) } $line -> expected]} {
            set rows 0
        } elseif {$line eq "END DIST"} {
            if {$rows != $expected} { fail "$source: line $index ends a table of $expected rows after $rows" }
            set rows -1
        } elseif {$rows >= 0} {
            if {[llength $words] != 4 || [lsearch -not -regexp $words {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$}] >= 0} {
                fail "$source: line $index is not a row of four numbers: $line"
            }
            if {$raise} {
                lset words 1 [scaled [lindex $words 1]]
                lset words 2 [scaled [lindex $words 2]]
                set line [join $words " "]
                incr count($layer)
            }
            incr rows
        }
        lappend output $line
    }
    if {$rows >= 0} { fail "$source: the last table never ends" }
    foreach number {1 2 3 4 5} {
        if {$count($number) == 0} { fail "$source: no capacitance table of Metal $number" }
    }
    write_text $target [join $output "\n"]
    set total [expr {$count(1) + $count(2) + $count(3) + $count(4) + $count(5)}]
    note $target $total "rows raised (Metal1 $count(1), Metal2 $count(2), Metal3 $count(3), Metal4 $count(4), Metal5 $count(5))"
}

proc update {kind source target} {
    switch -- $kind {
        tech_lef { update_tech_lef $source $target }
        cell_lef { update_cell_lef $source $target }
        liberty { update_liberty $source $target }
        rules { update_rules $source $target }
        gds { update_gds $source $target }
        netlist { update_netlist $source $target }
        default { fail "unknown kind $kind\n$::usage" }
    }
}

if {[llength $argv] ni {1 3}} {
    puts stderr $usage
    exit 2
}
set out [lindex $argv 0]
set done $out/banned.txt
file delete $done

# one view
if {[llength $argv] == 3} {
    lassign $argv out kind source
    update $kind $source $out/[file tail $source]
    exit 0
}

# the whole kit
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
update tech_lef $platform/lef/sg13g2_tech.lef $out/lef/sg13g2_tech.lef
update cell_lef $platform/lef/sg13g2_stdcell.lef $out/lef/sg13g2_stdcell.lef
foreach corner $liberty_corners {
    set name sg13g2_stdcell_$corner.lib
    update liberty $platform/lib/$name $out/lib/$name
}
update gds $platform/gds/sg13g2_stdcell.gds $out/gds/sg13g2_stdcell.gds
update netlist $platform/cdl/sg13g2_stdcell.cdl $out/cdl/sg13g2_stdcell.cdl

# the rules keep the kit's file name, because sign-off spreads only a file of that
# name by corner (1.12 at slow, 0.88 at fast)
update rules $platform/rcx_patterns.rules $out/IHP_rcx_patterns.rules
exec ln -sfn IHP_rcx_patterns.rules $out/rcx_patterns.rules

write_text $done [join $banned "\n"]\n
