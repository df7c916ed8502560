set input_db $::env(FLOW_BUILD)/2_macros.odb
source flow/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# every signal pin of the released layout, on the same layer, shape and place; the
# supply pins come with the grid
set handle [open $released_def]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $dbu} {
    error "$released_def is not in [$block getDbUnitsPerMicron] units a micron"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $released_def"
}

set copied {}
foreach entry [regexp -all -inline {\- \S+ [^;]*;} $section] {
    if {[string match {*+ SPECIAL*} $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x1 y1 x2 y2 status x y]} {
        error "unread pin of $released_def: $entry"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$name of $released_def is no port of [$block getName]"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    lappend copied $name
}

# no signal port may stay without its released pin
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $copied} {
        error "port [$bterm getName] has no pin in $released_def"
    }
}
puts "pins: [llength $copied] copied from $released_def"

write_db $build/3_pins.odb
