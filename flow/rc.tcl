source flow/rc_layers.tcl

# each corner takes the LEF's cut resistances and the wire values fitted to sign-off's
# nominal extraction, the capacitance scaled as sign-off scales that extraction; a
# tool's own estimator (open.tcl) may replace the wire values and keep the cuts
set fitted [dict get $fitted_rc $level]
foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    set scale [dict get $extraction_scale $corner]
    dict for {layer values} [dict get $fitted layers] {
        lassign $values ohms farads
        set_layer_rc {*}$scene -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    dict for {cut ohms} $via_rc {
        set_layer_rc {*}$scene -via $cut -resistance $ohms
    }
    lassign [dict get $fitted signal] ohms farads
    set_wire_rc {*}$scene -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
    lassign [dict get $fitted clock] ohms farads
    set_wire_rc {*}$scene -clock -resistance $ohms -capacitance [expr {$farads * $scale}]
}
