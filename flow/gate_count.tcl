# usage: tclsh flow/gate_count.tcl SYNTH.v REGISTERS.tsv ESTIMATE LEVEL
lassign $argv netlist record estimate level

# the estimate's group count at its width
set handle [open $estimate]
set text [read $handle]
close $handle
if {![regexp -line "^$level: groups (\\d+) at width (\\d+)\$" $text -> groups width]} {
    error "no line '$level: groups N at width W' in $estimate"
}

# gates and the nets that they drive, and each SRAM's clock net
set handle [open $netlist]
set text [read $handle]
close $handle
set inferred 0
set own 0
set gated_nets {}
foreach {cell name} [regexp -all -inline {\n\s*sg13g2_slgcp_1\s+(\S+)\s*\(} $text] {
    if {[string match *clockgate* $name]} {
        incr inferred
    } else {
        incr own
    }
}
foreach {match net} [regexp -all -inline {\.GCLK\(([^)]+)\)} $text] {
    dict set gated_nets [string trim $net] 1
}
set sram_clocks {}
foreach {match body} [regexp -all -inline {\n\s*RM_IHPSG13_1P_256x32_c2_bm_bist\s+\S+\s*\(([^;]*)\);} $text] {
    if {![regexp {\.A_CLK\(([^)]+)\)} $body -> net]} {
        error "an SRAM of $netlist has no A_CLK connection"
    }
    lappend sram_clocks [string trim $net]
}
if {![llength $sram_clocks]} {
    error "no SRAM in $netlist"
}

set failures {}
if {$inferred < $groups} {
    lappend failures "$inferred inferred gates, fewer than the estimate's $groups groups at width $width"
}
foreach net $sram_clocks {
    if {[dict exists $gated_nets $net]} {
        lappend failures "an SRAM clock pin is on the gated net $net"
    }
}

# registers behind a gate, and none of them in a synchronizer
set handle [open $record]
set behind 0
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] source fate instance pin polarity detail
    if {![regexp {behind the clock gate (\S+)} $detail -> gate]} continue
    incr behind
    if {[string match *clockgate* $gate]
        && ([string match *first_stage* $instance] || [regexp {(^|/)u_(\w+_)?sync/} $instance])} {
        lappend failures "the synchronizer register $instance is behind the inferred gate $gate"
    }
}
close $handle

puts "$level: $inferred inferred gates and $own of the design's own, $behind registers behind gates,\
    [llength $sram_clocks] SRAM clock pins ungated; the estimate has $groups groups at width $width"
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
