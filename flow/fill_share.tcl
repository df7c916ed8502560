if {$argc != 3 || ![string is integer -strict [lindex $argv 2]] || [lindex $argv 2] < 1} {
    puts stderr "usage: fill_share.tcl RECTS.txt OUT.txt STEP"
    exit 1
}
lassign $argv rects out step

set source [open $rects]
set handle [open $out w]
set seen [dict create]
set kept [dict create]
set number 0
while {[gets $source line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5} {
        puts stderr "$rects:$number: not a rectangle: $line"
        exit 1
    }
    set layer [lindex $line 0]
    set index [expr {[dict exists $seen $layer] ? [dict get $seen $layer] : 0}]
    dict set seen $layer [expr {$index + 1}]

    # Every step-th rectangle of a layer is kept whole, at its own spacing to the wires,
    # so a wire past several fill shapes sees about 1/step of their load. Counting from
    # the first makes the list of step 4 a subset of that of step 2.
    if {$index % $step == 0} {
        puts $handle $line
        dict incr kept $layer
    }
}
close $source
close $handle

if {[dict size $kept] == 0} {
    puts stderr "no rectangles in $rects"
    exit 1
}
dict for {layer count} $kept {
    puts "$layer: $count of [dict get $seen $layer] rectangles kept"
}
