# fill rectangles, one a line: layer xlo ylo xhi yhi in um
set fill_file $::env(EXTRACT_FILL)
set handle [open $fill_file]
set fill_lines [split [read -nonewline $handle] \n]
close $handle

# The extraction ignores the database's fill objects but counts every shape of a
# special net as ground capacitance. The fill therefore goes in as a grounded special
# net, which bounds the load of the floating fill from above.
proc add_fill {command code result operation} {
    global fill_file fill_lines
    trace remove execution read_def leave add_fill
    if {$code != 0} return

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    if {[$block findNet metal_fill] ne "NULL"} {
        error "$fill_file: the layout already has a net metal_fill"
    }
    set net [odb::dbNet_create $block metal_fill]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]

    set counts [dict create]
    set number 0
    foreach line $fill_lines {
        incr number
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 5} {
            error "$fill_file:$number: not a rectangle: $line"
        }
        lassign $line layer_name xlo ylo xhi yhi
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "$fill_file:$number: $layer_name is no routing layer"
        }
        foreach value [list $xlo $ylo $xhi $yhi] {
            if {![string is double -strict $value]} {
                error "$fill_file:$number: $value is no number"
            }
        }
        set box [lmap value [list $xlo $ylo $xhi $yhi] {expr {round($value * $units)}}]
        lassign $box x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} {
            error "$fill_file:$number: empty rectangle"
        }
        odb::dbSBox_create $wire $layer {*}$box FILLWIRE
        dict incr counts $layer_name
    }
    if {[dict size $counts] == 0} {
        error "no fill rectangles in $fill_file"
    }
    dict for {layer_name count} $counts {
        puts "fill: $count rectangles on $layer_name"
    }
}

# flow/extract.tcl reads the layout itself. The fill joins the database when its
# read_def returns, and the extraction then runs exactly as for the unfilled layout.
trace add execution read_def leave add_fill
source flow/extract.tcl
