#!/usr/bin/env tclsh

set usage "usage: tclsh checks/scan_chains.tcl NETLIST --top MODULE --plusargs FILE ?--record FILE?
  ?--box MODULE NETLIST RECORD ...?"

proc fail {message} {
    puts "FAIL scan chains: $message"
    exit 1
}

proc net_name {token} {
    if {[string index $token 0] eq "\\"} { return [string range $token 1 end] }
    return $token
}

# {module {ports {name {direction width}} wires {name width} instances {{cell name connections} ...}}}
proc read_netlist {path} {
    if {[catch {open $path r} handle]} { fail "cannot read $path: $handle" }
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    set tokens [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S} $text]
    unset text

    set modules [dict create]
    set module ""
    set start 0
    foreach end [lsearch -all -exact $tokens ";"] {
        set words [lrange $tokens $start $end-1]
        set start [expr {$end + 1}]
        if {$module ne "" && [lindex $words 0] eq "endmodule"} {
            dict set modules $module [dict create ports $ports wires $wires instances $instances]
            set module ""
            set words [lrange $words 1 end]
        }
        if {$module eq ""} {
            set at [lsearch -exact $words module]
            if {$at < 0} continue
            set module [net_name [lindex $words $at+1]]
            set ports [dict create]
            set wires [dict create]
            set instances {}
            continue
        }
        if {![llength $words]} continue
        set keyword [lindex $words 0]
        if {$keyword in {input output inout wire}} {
            set width 1
            set names [lrange $words 1 end]
            if {[lindex $names 0] eq "\["} {
                set width [expr {abs([lindex $names 1] - [lindex $names 3]) + 1}]
                set names [lrange $names 5 end]
            }
            foreach name $names {
                if {$name eq ","} continue
                if {$keyword eq "wire"} {
                    dict set wires [net_name $name] $width
                } else {
                    dict set ports [net_name $name] [list $keyword $width]
                }
            }
        } elseif {$keyword eq "assign"} {
            fail "$path: assign statements are not read ([join [lrange $words 0 5]])"
        } else {
            lappend instances [parse_instance $path $words]
        }
    }
    if {$module ne ""} {
        if {[lsearch -exact [lrange $tokens $start end] endmodule] < 0} { fail "$path: module $module has no end" }
        dict set modules $module [dict create ports $ports wires $wires instances $instances]
    } elseif {[lsearch -exact [lrange $tokens $start end] module] >= 0} {
        fail "$path: statement without an end at token $start"
    }
    return $modules
}

proc parse_instance {path words} {
    set cell [lindex $words 0]
    set name [net_name [lindex $words 1]]
    if {[lindex $words 2] ne "("} { fail "$path: instance $name of $cell is not read" }
    set connections [dict create]
    set index 3
    set count [llength $words]
    while {$index < $count && [lindex $words $index] ne ")"} {
        if {[lindex $words $index] eq ","} {
            incr index
            continue
        }
        if {[lindex $words $index] ne "." || [lindex $words $index+2] ne "("} {
            fail "$path: connection of $name is not read near '[join [lrange $words $index $index+3]]'"
        }
        set pin [lindex $words $index+1]
        set depth 1
        incr index 3
        set expression {}
        while {$index < $count} {
            set word [lindex $words $index]
            if {$word eq "("} {
                incr depth
            } elseif {$word eq ")"} {
                incr depth -1
                if {$depth == 0} break
            }
            lappend expression $word
            incr index
        }
        if {$depth} { fail "$path: connection $pin of $name is not closed" }
        dict set connections $pin [bits_of $path $name $expression]
        incr index
    }
    return [list $cell $name $connections]
}

# nets of a connection, most significant first, as written
proc bits_of {path instance expression} {
    if {![llength $expression]} { return {} }
    if {[lindex $expression 0] eq "\{"} {
        set bits {}
        set part {}
        foreach word [lrange $expression 1 end-1] {
            if {$word eq ","} {
                lappend bits {*}[bits_of $path $instance $part]
                set part {}
            } else {
                lappend part $word
            }
        }
        lappend bits {*}[bits_of $path $instance $part]
        return $bits
    }
    if {[llength $expression] == 1} {
        set word [lindex $expression 0]
        if {[string first ' $word] >= 0} {
            return [lrepeat [scan $word %d] const]
        }
        return [list [net_name $word]]
    }
    if {[llength $expression] == 4 && [lindex $expression 1] eq "\[" && [lindex $expression 3] eq "\]"} {
        return [list "[net_name [lindex $expression 0]]\[[lindex $expression 2]\]"]
    }
    fail "$path: connection of $instance is not read: [join $expression]"
}

proc port_bits {name width} {
    if {$width == 1} { return [list $name] }
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# a level: port bits by direction and the loads of each net, where a box is a
# partition whose chains were traced already
proc make_level {module boxes} {
    set ports [dict create]
    dict for {name port} [dict get $module ports] {
        lassign $port direction width
        foreach bit [port_bits $name $width] { dict set ports $bit $direction }
    }
    set loads [dict create]
    foreach instance [dict get $module instances] {
        lassign $instance cell name connections
        dict for {pin bits} $connections {
            if {[dict exists $boxes $cell]} {
                set box_ports [dict get $boxes $cell module ports]
                if {![dict exists $box_ports $pin]} { fail "$name connects $pin, which $cell lacks" }
                set width [lindex [dict get $box_ports $pin] 1]
                if {[llength $bits] != $width} { fail "$name.$pin has [llength $bits] bits, $cell $width" }
                set names [port_bits $pin $width]
            } else {
                set names [port_bits $pin [llength $bits]]
            }
            foreach bit_name $names net $bits {
                dict lappend loads $net [list $cell $name $bit_name $connections]
            }
        }
    }
    return [dict create module $module boxes $boxes ports $ports loads $loads]
}

# chain elements reached from a net, through buffers and inverters
proc successors {level net inverted} {
    set ports [dict get $level ports]
    set loads [dict get $level loads]
    set boxes [dict get $level boxes]
    set found {}
    set pending [list [list $net $inverted]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net] || $net eq "const"} continue
        dict set seen $net 1
        if {[dict exists $ports $net] && [dict get $ports $net] eq "output" && [string match scan_out* $net]} {
            lappend found [list port $net $inverted]
        }
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load cell name pin connections
            if {[regexp {^sg13g2_sdf\w+$} $cell] && $pin eq "SCD"} {
                lappend found [list flop [list $cell $name $connections] $inverted]
            } elseif {[dict exists $boxes $cell] && [string match scan_in* $pin]} {
                lappend found [list box [list $cell $name $pin $connections] $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)\w*$} $cell] && $pin eq "A"} {
                lappend pending [list [lindex [dict get $connections X] 0] $inverted]
            } elseif {[regexp {^sg13g2_inv_\w+$} $cell] && $pin eq "A"} {
                lappend pending [list [lindex [dict get $connections Y] 0] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# flops of the chain from a scan input, its end and whether it arrives inverted
proc trace {level start} {
    set flops {}
    set steps [successors $level $start 0]
    while 1 {
        if {[llength $steps] != 1} {
            set where [expr {[llength $flops] ? [lindex $flops end] : $start}]
            fail "from $start: [llength $steps] successors after [llength $flops] flops ($where)"
        }
        lassign [lindex $steps 0] kind what inverted
        if {$kind eq "port"} {
            return [list $flops $what $inverted]
        }
        if {$kind eq "flop"} {
            lassign $what cell name connections
            lappend flops $name
            if {[llength $flops] > 100000} { fail "from $start: no end after 100000 flops" }
            if {[dict exists $connections Q] && [llength [dict get $connections Q]] && [lindex [dict get $connections Q] 0] ne ""} {
                set steps [successors $level [lindex [dict get $connections Q] 0] $inverted]
            } elseif {[dict exists $connections Q_N] && [llength [dict get $connections Q_N]]} {
                set steps [successors $level [lindex [dict get $connections Q_N] 0] [expr {!$inverted}]]
            } else {
                fail "from $start: flop $name has no output connected"
            }
        } else {
            lassign $what cell name pin connections
            set box [dict get $level boxes $cell]
            if {![dict exists $box traced $pin]} { fail "$name.$pin starts no chain of $cell" }
            lassign [dict get $box traced $pin] box_flops box_end box_inverted
            foreach flop $box_flops { lappend flops $name/$flop }
            set index [string range $box_end [string length scan_out] end]
            set width [lindex [dict get $box module ports scan_out] 1]
            set bits [dict get $connections scan_out]
            if {$width > 1} {
                set out_net [lindex $bits [expr {$width - 1 - [string trim $index {[]}]}]]
            } else {
                set out_net [lindex $bits 0]
            }
            set steps [successors $level $out_net [expr {$inverted != $box_inverted}]]
        }
    }
}

proc chains {level} {
    set result [dict create]
    dict for {bit direction} [dict get $level ports] {
        if {$direction eq "input" && [string match scan_in* $bit]} {
            dict set result $bit [trace $level $bit]
        }
    }
    return $result
}

proc chain_index {bit} {
    if {[regexp {^scan_in\[(\d+)\]$} $bit -> index]} { return [scan $index %d] }
    return 0
}

proc flow_order {path} {
    if {[catch {open $path r} handle]} { fail "cannot read $path: $handle" }
    set order [dict create]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} continue
        if {[llength $fields] != 2 || ![string is digit -strict [lindex $fields 0]]} {
            fail "$path:$number: line not read: [string trim $line]"
        }
        dict lappend order [scan [lindex $fields 0] %d] [string map {\\ {}} [lindex $fields 1]]
    }
    close $handle
    return $order
}

# the flow's record of the stitch must list the flops that the netlist chains, in order
proc check_record {name chains record} {
    set order [flow_order $record]
    set own [dict create]
    dict for {bit chain} $chains {
        set flops [lindex $chain 0]
        if {[llength $flops] && [string first / [lindex $flops 0]] < 0} {
            dict set own [chain_index $bit] $flops
        }
    }
    set recorded [lsort -integer [dict keys $order]]
    set traced [lsort -integer [dict keys $own]]
    if {$recorded ne $traced} {
        fail "$name: the flow records chains \[[join $recorded {, }]\], the netlist holds own chains \[[join $traced {, }]\]"
    }
    dict for {index flops} $own {
        set listed [dict get $order $index]
        if {$listed ne $flops} {
            set first [expr {min([llength $flops], [llength $listed])}]
            for {set n 0} {$n < $first} {incr n} {
                if {[lindex $listed $n] ne [lindex $flops $n]} break
            }
            fail "$name chain $index: the netlist and the flow's record part at flop $n of [llength $flops]"
        }
    }
    puts "$name: [dict size $own] own chains agree with $record"
}

# arguments
set netlist ""
set top ""
set record ""
set plusargs ""
set box_arguments {}
for {set index 0} {$index < $argc} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        --top - --record - --plusargs {
            if {$index + 1 >= $argc} { puts stderr $usage; exit 2 }
            set [string range $word 2 end] [lindex $argv [incr index]]
        }
        --box {
            if {$index + 3 >= $argc} { puts stderr $usage; exit 2 }
            lappend box_arguments [lrange $argv $index+1 $index+3]
            incr index 3
        }
        default {
            if {[string match --* $word] || $netlist ne ""} { puts stderr $usage; exit 2 }
            set netlist $word
        }
    }
}
if {$netlist eq "" || $top eq "" || $plusargs eq ""} {
    puts stderr $usage
    exit 2
}

set boxes [dict create]
foreach box_argument $box_arguments {
    lassign $box_argument name path box_record
    set modules [read_netlist $path]
    if {![dict exists $modules $name]} { fail "$path holds no module $name" }
    set box [make_level [dict get $modules $name] {}]
    dict set box traced [chains $box]
    check_record $name [dict get $box traced] $box_record
    dict set boxes $name $box
}
set modules [read_netlist $netlist]
if {![dict exists $modules $top]} { fail "$netlist holds no module $top" }
set level [make_level [dict get $modules $top] $boxes]
set traced [chains $level]
if {$record ne ""} { check_record $top $traced $record }

set ports [dict get $level module ports]
set width [expr {[dict exists $ports scan_in] ? [lindex [dict get $ports scan_in] 1] : 0}]
if {$width == 0 || [dict size $traced] != $width} {
    fail "[dict size $traced] chains traced, $width scan inputs"
}
set lines [list "+chains=$width"]
set ordered {}
dict for {bit chain} $traced { lappend ordered [list [chain_index $bit] $bit {*}$chain] }
foreach chain [lsort -integer -index 0 $ordered] {
    lassign $chain index bit flops end inverted
    if {$end ne "scan_out\[$index\]"} { fail "$bit ends at $end" }
    if {![llength $flops]} { fail "chain $index holds no flop" }
    lappend lines "+length$index=[llength $flops]" "+inverted$index=$inverted"
    puts "chain $index: [llength $flops] flops[expr {$inverted ? ", inverted" : ""}], [lindex $flops 0] to [lindex $flops end]"
}
set handle [open $plusargs w]
puts $handle [join $lines \n]
close $handle
