# the slow corner's rising clk edge at a pin, midway between early and late
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# the partition's register mean from its clock pin at the slow corner, as its views report it
proc partition_register_latency {} {
    global engine_views engine_master
    set handle [open $engine_views/${engine_master}_clock.txt]
    set text [read $handle]
    close $handle
    if {![regexp {register_mean_ns slow ([-0-9.]+)} $text -> latency]} {
        error "no register latency in $engine_views/${engine_master}_clock.txt"
    }
    return $latency
}

# register latency and skew at each corner, and each SRAM's lead at the slow one;
# returns the SRAM pins outside their window
proc clock_figures {file} {
    global sram_master sram_lead_window engine_master
    set block [ord::get_db_block]
    set report [open $file w]
    set registers [mean_clock_arrival clk slow]
    puts $report "register_mean_ns slow [format %.3f $registers]"
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times {}
        dict for {pin time} $pins {
            if {![[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
                lappend times $time
            }
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts $report [format "register_latency_ns %s %.3f to %.3f, skew %.3f" $corner $earliest $latest \
            [expr {$latest - $earliest}]]
    }
    lassign $sram_lead_window low high
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set name [$inst getName]/A_CLK
        set lead [expr {$registers - [arrival $name]}]
        puts $report [format "sram_lead_ns %s %.3f" $name $lead]
        if {$lead < $low || $lead > $high} {
            lappend outside $name
        }
    }

    # each partition's registers against the top's, from its clock pin's arrival
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $engine_master} continue
        set name [$inst getName]/clk
        set pin_arrival [arrival $name]
        puts $report [format "partition_clock_ns %s %.3f, registers %+.3f from the top's mean" $name $pin_arrival \
            [expr {$pin_arrival + [partition_register_latency] - $registers}]]
    }
    close $report
    return $outside
}
