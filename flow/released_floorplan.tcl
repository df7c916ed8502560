# usage: tclsh flow/released_floorplan.tcl RELEASED.def OUT.def RELEASE
lassign $argv source out release

# header, outline, the placed macros and partitions, and every signal pin
set header {}
set macros {}
set pins {}
set section ""
set entry ""
set handle [open $source]
while {[gets $handle line] >= 0} {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) .*;$} $line]} {
        lappend header $line
    } elseif {[regexp {^(COMPONENTS|PINS) \d+ ;$} $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|PINS)$} $line]} {
        set section ""
    } elseif {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- \S+ (RM_IHPSG13_1P_256x32_c2_bm_bist|rrf_engine) \+ FIXED \( -?\d+ -?\d+ \) \S+ ;$} $line]} {
            lappend macros $line
        }
    } elseif {$section eq "PINS"} {
        append entry $line \n
        if {[string match {*;} $line]} {
            if {![string match {*+ SPECIAL*} $entry]} {
                lappend pins [string trimright $entry \n]
            }
            set entry ""
        }
    }
}
close $handle
if {[llength $header] != 6} {
    error "no full header in $source: $header"
}
if {![llength $macros] || ![llength $pins]} {
    error "no fixed macro or no signal pin in $source"
}

set handle [open $out w]
puts $handle "# written by flow/released_floorplan.tcl from the final layout of release $release"
puts $handle [join $header \n]
puts $handle "COMPONENTS [llength $macros] ;\n[join $macros \n]\nEND COMPONENTS"
puts $handle "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS\nEND DESIGN"
close $handle
puts "$out: [llength $macros] macros, [llength $pins] pins"
