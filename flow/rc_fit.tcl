#!/usr/bin/env tclsh

set usage "usage: tclsh flow/rc_fit.tcl TECH_LEF OUTPUT LEVEL DEF SPEF ?LEVEL DEF SPEF ...?
  SPEF is the nominal extraction of the routed layout DEF"

proc fail {message} {
    puts stderr "rc_fit: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} handle]} { fail "cannot read $path: $handle" }
    fconfigure $handle -translation binary -buffersize 1048576
    set text [read $handle]
    close $handle
    return $text
}

proc words_of {text} {
    return [lsearch -all -inline -not -exact [split $text " \t\r\n"] {}]
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $default
}

# routing layers in order, cut resistances and the cut layer and count of each via
proc read_lef {path} {
    set routing {}
    set cut_ohms [dict create]
    set via_cuts [dict create]
    set layer ""
    set layer_type ""
    set via ""
    set via_layer ""
    foreach line [split [read_text $path] \n] {
        set words [words_of $line]
        if {![llength $words]} continue
        set keyword [string toupper [lindex $words 0]]
        if {$keyword eq "LAYER" && $via eq "" && [llength $words] == 2} {
            set layer [lindex $words 1]
            set layer_type ""
        } elseif {$keyword eq "TYPE" && $layer ne ""} {
            set layer_type [lindex $words 1]
            if {$layer_type eq "ROUTING"} { lappend routing $layer }
        } elseif {$keyword eq "RESISTANCE" && $layer ne "" && $layer_type eq "CUT" && $via eq ""} {
            dict set cut_ohms $layer [expr {double([lindex $words 1])}]
        } elseif {$keyword eq "END" && [llength $words] == 2 && [lindex $words 1] eq $layer} {
            set layer ""
        } elseif {$keyword eq "VIA" && [llength $words] >= 2} {
            set via [lindex $words 1]
            set layer ""
            dict set via_cuts $via [list "" 0]
        } elseif {$via ne "" && $keyword eq "LAYER"} {
            set via_layer [lindex $words 1]
        } elseif {$via ne "" && $keyword eq "RECT" && [dict exists $cut_ohms $via_layer]} {
            dict set via_cuts $via [list $via_layer [expr {[lindex [dict get $via_cuts $via] 1] + 1}]]
        } elseif {$via ne "" && $keyword eq "END" && [llength $words] == 2 && [lindex $words 1] eq $via} {
            set via ""
            set via_layer ""
        }
    }
    return [list $routing $cut_ohms $via_cuts]
}

# the lines from a section's header to its END line, without either
proc section {text name path} {
    set header [string first "\n$name " $text]
    if {$header < 0} { fail "$path: no $name section" }
    set from [expr {[string first "\n" $text $header+1] + 1}]
    set to [string first "\nEND $name" $text $from]
    if {$to < 0} { fail "$path: $name section has no end" }
    return [string range $text $from $to]
}

# {net {use nondefault {layer um ...} via_ohms}} of every net of a routed DEF
proc read_def {path cut_ohms vias} {
    set text [read_text $path]
    set units 1000.0
    if {[regexp -lineanchor {^UNITS DISTANCE MICRONS (\S+)} $text -> value]} {
        set units [expr {double($value)}]
    }

    # vias of the DEF itself, generated from a rule
    if {[string first "\nVIAS " $text] >= 0} {
        foreach statement [split [section $text VIAS $path] ";"] {
            set words [words_of $statement]
            set at [lsearch -exact $words LAYERS]
            if {$at < 0} continue
            set rows 1
            set columns 1
            set grid [lsearch -exact $words ROWCOL]
            if {$grid >= 0} {
                lassign [lrange $words $grid+1 $grid+2] rows columns
            }
            dict set vias [lindex $words 1] [list [lindex $words $at+2] [expr {$rows * $columns}]]
        }
    }

    set nets [dict create]
    foreach statement [split [section $text NETS $path] ";"] {
        set words [words_of $statement]
        if {![llength $words]} continue
        set use SIGNAL
        set nondefault 0
        set lengths [dict create]
        set via_ohms 0.0
        set layer ""
        set started 0
        set skip 0
        set expect word
        foreach word $words {
            if {$skip} {
                incr skip -1
                continue
            }
            switch -exact -- $expect {
                x {
                    set x [expr {$word eq "*" ? $previous_x : $word}]
                    set expect y
                    continue
                }
                y {
                    set y [expr {$word eq "*" ? $previous_y : $word}]
                    if {$started} {
                        set step [expr {(abs($x - $previous_x) + abs($y - $previous_y)) / $units}]
                        if {[dict exists $lengths $layer]} {
                            dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
                        } else {
                            dict set lengths $layer $step
                        }
                    }
                    set previous_x $x
                    set previous_y $y
                    set started 1
                    set expect close
                    continue
                }
                close {
                    if {$word eq ")"} { set expect word }
                    continue
                }
                layer {
                    set layer $word
                    set expect width
                    continue
                }
                width {
                    # a width after the layer is a wire wider than the rule
                    if {[string is digit -strict $word]} { set nondefault 1 }
                    set expect word
                }
                use {
                    set use $word
                    set expect word
                    continue
                }
                plus {
                    set expect word
                    if {$word in {SHAPE STYLE MASK}} {
                        set skip 1
                        continue
                    }
                }
            }
            switch -exact -- $word {
                ( {
                    if {$layer ne ""} { set expect x }
                }
                ROUTED - NEW - FIXED - COVER - NOSHIELD {
                    set expect layer
                    set started 0
                }
                USE { set expect use }
                NONDEFAULTRULE - TAPERRULE { set nondefault 1 }
                RECT { set skip 5 }
                VIRTUAL {
                    set started 0
                    set skip 3
                }
                + { set expect plus }
                default {
                    if {$layer ne "" && [dict exists $vias $word]} {
                        lassign [dict get $vias $word] cut cuts
                        if {[dict exists $cut_ohms $cut] && $cuts} {
                            set via_ohms [expr {$via_ohms + [dict get $cut_ohms $cut] / $cuts}]
                        }
                    }
                }
            }
        }
        if {$expect ni {word width}} { fail "$path: net [lindex $words 1] ends inside a statement" }
        dict set nets [string map {\\ {}} [lindex $words 1]] [list $use $nondefault $lengths $via_ohms]
    }
    return $nets
}

# {net {pF ohms}} of every net of a SPEF, from its total capacitance and its resistors
proc read_spef {path} {
    set names [dict create]
    set nets [dict create]
    set unit 1.0
    set net ""
    set section ""
    foreach line [split [read_text $path] \n] {
        if {[string index $line 0] ne "*"} {
            if {$section ne "res" || [string trim $line] eq ""} continue
            set ohms [lindex [split $line " "] 3]
            if {![string is double -strict $ohms]} { set ohms [lindex [words_of $line] 3] }
            if {![string is double -strict $ohms]} { fail "$path: resistor not read: $line" }
            set resistance [expr {$resistance + $ohms}]
            continue
        }
        switch -exact -- [string range $line 0 3] {
            *C_U {
                lassign [words_of $line] - value scale
                set unit [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $scale]]}]
            }
            *NAM { set section names }
            *D_N {
                if {$net ne ""} { dict set nets $net [list $capacitance $resistance] }
                lassign [words_of $line] - key total
                set net [string map {\\ {}} [value_or $names $key $key]]
                set capacitance [expr {$total * $unit}]
                set resistance 0.0
                set section ""
            }
            *RES { set section res }
            *CAP - *CON { set section other }
            *END { set section "" }
            default {
                if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
                    dict set names $key [string map {\\ {}} $name]
                } elseif {$section eq "names"} {
                    set section ""
                }
            }
        }
    }
    if {$net ne ""} { dict set nets $net [list $capacitance $resistance] }
    return $nets
}

# least squares by modified Gram-Schmidt on the columns, for each right-hand side
proc least_squares {columns targets} {
    set size [llength $columns]
    for {set k 0} {$k < $size} {incr k} {
        set column [lindex $columns $k]
        set sum 0.0
        foreach value $column { set sum [expr {$sum + $value * $value}] }
        set norm [expr {sqrt($sum)}]
        if {$norm == 0.0} { return {} }
        set unit_column {}
        foreach value $column { lappend unit_column [expr {$value / $norm}] }
        dict set upper $k $k $norm
        for {set j [expr {$k + 1}]} {$j < $size} {incr j} {
            set other [lindex $columns $j]
            set dot 0.0
            foreach q $unit_column value $other { set dot [expr {$dot + $q * $value}] }
            dict set upper $k $j $dot
            set reduced {}
            foreach q $unit_column value $other { lappend reduced [expr {$value - $dot * $q}] }
            lset columns $j $reduced
        }
        set updated {}
        foreach target $targets {
            set dot 0.0
            foreach q $unit_column value $target { set dot [expr {$dot + $q * $value}] }
            dict set projection [llength $updated] $k $dot
            set reduced {}
            foreach q $unit_column value $target { lappend reduced [expr {$value - $dot * $q}] }
            lappend updated $reduced
        }
        set targets $updated
    }
    set solutions {}
    for {set t 0} {$t < [llength $targets]} {incr t} {
        set solution [lrepeat $size 0.0]
        for {set k [expr {$size - 1}]} {$k >= 0} {incr k -1} {
            set value [dict get $projection $t $k]
            for {set j [expr {$k + 1}]} {$j < $size} {incr j} {
                set value [expr {$value - [dict get $upper $k $j] * [lindex $solution $j]}]
            }
            lset solution $k [expr {$value / [dict get $upper $k $k]}]
        }
        lappend solutions $solution
    }
    return $solutions
}

proc net_length {lengths} {
    set length 0.0
    foreach um [dict values $lengths] { set length [expr {$length + $um}] }
    return $length
}

# layer values, whole-net values of signal and clock nets, signal net count and mean
# error of one level
proc fit {inputs routing cut_ohms vias} {
    set rows {}
    foreach {def_path spef_path} $inputs {
        set layout [read_def $def_path $cut_ohms $vias]
        set extracted [read_spef $spef_path]
        set matched 0
        dict for {name net} $layout {
            if {![dict exists $extracted $name] || [net_length [lindex $net 2]] <= 0} continue
            lappend rows [list {*}$net {*}[dict get $extracted $name]]
            incr matched
        }
        if {$matched < 0.9 * [dict size $extracted]} {
            fail "$def_path and $spef_path share only $matched of [dict size $extracted] nets"
        }
    }

    set layers {}
    foreach layer $routing {
        foreach row $rows {
            if {[lindex $row 0] eq "SIGNAL" && [value_or [lindex $row 2] $layer 0.0] > 0} {
                lappend layers $layer
                break
            }
        }
    }
    set signal {}
    set clock {}
    foreach row $rows {
        lassign $row use nondefault
        if {$use eq "SIGNAL" && !$nondefault} { lappend signal $row }
        if {$use eq "CLOCK"} { lappend clock $row }
    }
    if {[llength $signal] < 1000 || ![llength $clock]} {
        fail "too few nets to fit: [llength $signal] signal, [llength $clock] clock"
    }

    # least squares over the signal nets of default width, vias at the LEF's resistance
    set columns {}
    foreach layer $layers {
        set column {}
        foreach row $signal { lappend column [value_or [lindex $row 2] $layer 0.0] }
        lappend columns $column
    }
    set capacitance {}
    set resistance {}
    foreach row $signal {
        lassign $row - - - via_ohms farads ohms
        lappend capacitance $farads
        lappend resistance [expr {$ohms - $via_ohms}]
    }
    set solutions [least_squares $columns [list $capacitance $resistance]]
    if {![llength $solutions]} { fail "the signal nets leave a layer without length" }
    lassign $solutions layer_c layer_r
    foreach layer $layers ohms $layer_r farads $layer_c {
        if {$ohms <= 0 || $farads <= 0} {
            fail [format "%s: fit gives %.4g ohm/um and %.4g pF/um" $layer $ohms $farads]
        }
    }
    set deviation 0.0
    set total 0.0
    set index 0
    foreach farads $capacitance {
        set estimate 0.0
        foreach column $columns value $layer_c { set estimate [expr {$estimate + [lindex $column $index] * $value}] }
        set deviation [expr {$deviation + abs($estimate - $farads)}]
        set total [expr {$total + $farads}]
        incr index
    }

    # estimates from the placement take whole nets over their routed length, and leave
    # the vias' resistance out, since it does not grow with length
    set whole {}
    foreach group [list $signal $clock] {
        set length 0.0
        set ohms 0.0
        set farads 0.0
        foreach row $group { set length [expr {$length + [net_length [lindex $row 2]]}] }
        foreach row $group { set ohms [expr {$ohms + [lindex $row 5] - [lindex $row 3]}] }
        foreach row $group { set farads [expr {$farads + [lindex $row 4]}] }
        lappend whole [list [expr {$ohms / $length}] [expr {$farads / $length}]]
    }

    set values [dict create]
    foreach layer $layers ohms $layer_r farads $layer_c {
        dict set values $layer [list $ohms $farads]
    }
    return [list $values {*}$whole [llength $signal] [expr {$deviation / $total}]]
}

proc kilo {pair} {
    lassign $pair ohms farads
    return [format "{%.5e %.5e}" [expr {$ohms / 1000}] $farads]
}

set arguments [lrange $argv 2 end]
if {$argc < 5 || [llength $arguments] % 3} {
    puts stderr $usage
    exit 1
}
lassign $argv lef output
lassign [read_lef $lef] routing cut_ohms via_cuts

set levels [dict create]
foreach {level def_path spef_path} $arguments {
    dict lappend levels $level $def_path $spef_path
}

set lines [list "# generated by flow/rc_fit.tcl from [join $arguments]"]
set body {}
dict for {level inputs} $levels {
    lassign [fit $inputs $routing $cut_ohms $via_cuts] layers signal clock count error
    lappend lines [format "# %s: %d signal nets, mean error of the fitted capacitance %.1f%%" $level $count [expr {100 * $error}]]
    lappend body "    $level \{" "        layers \{"
    dict for {layer pair} $layers {
        lappend body "            $layer [kilo $pair]"
    }
    lappend body "        \}" "        signal [kilo $signal]" "        clock [kilo $clock]" "    \}"
}
lappend lines "# nominal resistance (kohm/um) and capacitance (pF/um) of each layer, and of whole nets"
lappend lines "set fitted_rc \{" {*}$body "\}"
lappend lines "# cut resistance (kohm) of the technology LEF"
lappend lines "set via_rc \{"
dict for {cut ohms} $cut_ohms {
    lappend lines [format "    %s %.5e" $cut [expr {$ohms / 1000}]]
}
lappend lines "\}"

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
