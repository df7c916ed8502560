set out_dir $::env(ESTIMATE_OUT)
set subtree_buffer $::env(ESTIMATE_SUBTREE_BUFFER)
set gate_cell sg13g2_slgcp_1
set fanout_limit 8

proc fail {message} {
    puts "FAIL gating_estimate: $message"
    exit 1
}

proc read_table {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set handle [open $path]
    set rows {}
    set header {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row {}
        foreach key $header value $fields { dict set row $key $value }
        lappend rows $row
    }
    close $handle
    return $rows
}

proc power_of {instance} {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} { fail "no instance $instance" }
    return [sta::instance_power $cell [sta::cmd_scene]]
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

# activity of the workload, pin by pin
proc apply_activity {path} {
    global clock_names clock_rate
    if {![file readable $path]} { fail "cannot read $path" }
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^set "::\w+::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
            set activity([subst -nocommands -novariables $name]) [list $density $duty]
        }
    }
    close $handle
    foreach clock $clock_names {
        if {![info exists activity($clock)]} { fail "$path gives no activity for the clock $clock" }
        set clock_rate($clock) [lindex $activity($clock) 0]
        if {$clock_rate($clock) <= 0} { fail "the clock $clock does not toggle in $path" }
    }
    set count 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {/ .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            sta::set_power_pin_activity $pin {*}$activity($name)
            incr count
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists activity($name)]} { sta::set_power_input_port_activity $port {*}$activity($name) }
    }
    return $count
}

# a gate clocked every cycle that passes the clock at the group's duty, straight to its registers
# or through one buffer for every eight of them; a register pin is a lumped load with its share of wire
proc make_probe {index rate duty toggles width buffers} {
    global gate_cell subtree_buffer fanout_limit sink_capacitance register_pin_capacitance
    make_net probe_clock_$index
    make_net probe_enable_$index
    make_net probe_gated_$index
    make_instance probe_gate_$index $gate_cell
    connect_pin probe_clock_$index probe_gate_$index/CLK
    connect_pin probe_enable_$index probe_gate_$index/GATE
    connect_pin probe_gated_$index probe_gate_$index/GCLK
    set wire [expr {$buffers ? $buffers * ($sink_capacitance - $register_pin_capacitance) : $width * $sink_capacitance}]
    set_load [format %.6f [expr {$wire * 1e12}]] [get_nets probe_gated_$index]
    sta::set_power_pin_activity [get_pins probe_gate_$index/CLK] $rate 0.5
    sta::set_power_pin_activity [get_pins probe_gate_$index/GATE] $toggles $duty
    sta::set_power_pin_activity [get_pins probe_gate_$index/SCE] 0 0
    sta::set_power_pin_activity [get_pins probe_gate_$index/GCLK] [expr {$rate * $duty}] [expr {0.5 * $duty}]
    set left $width
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
        set sinks [expr {min($left, $fanout_limit)}]
        set left [expr {$left - $sinks}]
        make_net probe_branch_${index}_$buffer
        make_instance probe_buffer_${index}_$buffer $subtree_buffer
        connect_pin probe_gated_$index probe_buffer_${index}_$buffer/A
        connect_pin probe_branch_${index}_$buffer probe_buffer_${index}_$buffer/X
        set_load [format %.6f [expr {$sinks * $sink_capacitance * 1e12}]] [get_nets probe_branch_${index}_$buffer]
        foreach pin {A X} {
            sta::set_power_pin_activity [get_pins probe_buffer_${index}_$buffer/$pin] [expr {$rate * $duty}] [expr {0.5 * $duty}]
        }
    }
}

proc probe_power {index buffers} {
    set total [lindex [power_of probe_gate_$index] 3]
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
        set total [expr {$total + [lindex [power_of probe_buffer_${index}_$buffer] 3]}]
    }
    return $total
}

proc estimate_level {level} {
    global env out_dir clock_names clock_rate subtree_buffer gate_cell fanout_limit sink_capacitance register_pin_capacitance
    set design $env(ESTIMATE_${level}_DESIGN)
    set clock_names $env(ESTIMATE_${level}_CLOCKS)
    set spef $env(ESTIMATE_${level}_SPEF)

    # netlist, parasitics, activity
    read_verilog $env(ESTIMATE_${level}_NETLIST)
    link_design $design
    if {![file readable $spef]} { fail "cannot read $spef" }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set annotated [apply_activity $env(ESTIMATE_${level}_ACTIVITY)]
    puts "$design: activity on $annotated pins"

    # power now, as sign-off reported it
    set power_now 0.0
    foreach row [read_table $env(ESTIMATE_${level}_INSTANCES)] {
        set instance_power([dict get $row instance]) [dict get $row total_w]
        set power_now [expr {$power_now + [dict get $row total_w]}]
    }

    set registers [read_table $env(ESTIMATE_${level}_REGISTERS)]
    if {[llength $registers] == 0} { fail "no register listed for $design" }
    set tree [read_table $env(ESTIMATE_${level}_TREE)]

    # tree now, and the leaf level's cost per sink on the ungated tree
    set tree_power 0.0
    foreach clock $clock_names {
        set leaf_power($clock) 0.0
        set leaf_sinks($clock) 0
    }
    set leaf_capacitance 0.0
    set capacitance_sinks 0
    foreach row $tree {
        set clock [dict get $row clock]
        set name [dict get $row instance]
        if {![info exists instance_power($name)]} { fail "$name is not in the power report" }
        set tree_power [expr {$tree_power + $instance_power($name)}]
        set sinks [expr {[dict get $row registers] + [dict get $row gates] + [dict get $row other]}]
        if {[dict get $row kind] eq "buffer" && $sinks > 0 && [dict get $row buffers] == 0} {
            set leaf_power($clock) [expr {$leaf_power($clock) + $instance_power($name)}]
            incr leaf_sinks($clock) $sinks
            set output [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
            set leaf_capacitance [expr {$leaf_capacitance + [sta::Net_capacitance $output [sta::cmd_scene] max]}]
            incr capacitance_sinks $sinks
        }
    }
    foreach clock $clock_names {
        if {$leaf_sinks($clock) == 0} { fail "no leaf of the $clock tree found in $design" }
        set sink_power($clock) [expr {$leaf_power($clock) / $leaf_sinks($clock)}]
    }
    set sink_capacitance [expr {$leaf_capacitance / $capacitance_sinks}]
    set main_clock [lindex $clock_names 0]
    set register_cell [dict get [lindex $registers 0] cell]
    set register_pin_capacitance [sta::LibertyPort_capacitance [lindex [get_lib_pins */$register_cell/CLK] 0] NULL max]
    puts "$design: clock tree [mw $tree_power] mW, $main_clock leaves [mw $leaf_power($main_clock)] mW for $leaf_sinks($main_clock) sinks, [format %.2f [expr {$sink_capacitance * 1e15}]] fF a sink"

    # enable groups
    set groups {}
    set counts {gated 0 enable 0 free 0}
    set powers {gated 0.0 enable 0.0 free 0.0}
    foreach row $registers {
        set name [dict get $row register]
        set kind [dict get $row kind]
        dict incr counts $kind
        dict set powers $kind [expr {[dict get $powers $kind] + $instance_power($name)}]
        if {$kind ne "enable"} continue
        set key "[dict get $row enable] [dict get $row hold_level]"
        dict lappend groups $key $row
    }

    # one probe gate per group, clocked at the group's duty, with its load on the net behind it
    set index 0
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        set width [llength $members]
        set duty [dict get [lindex $members 0] duty]
        set toggles [dict get [lindex $members 0] enable_toggles]
        set clock [dict get [lindex $members 0] clock]
        set buffers [expr {$width > $fanout_limit ? ($width + $fanout_limit - 1) / $fanout_limit : 0}]
        make_probe $index $clock_rate($clock) $duty $toggles $width $buffers
        dict set probe $key [list $index $buffers]
        incr index
    }

    # a model group of each width at a few duties, the enable registers' mean among them
    set duty_sum 0.0
    set enable_count 0
    foreach row $registers {
        if {[dict get $row kind] ne "enable" || [dict get $row clock] ne $main_clock} continue
        set duty_sum [expr {$duty_sum + [dict get $row duty]}]
        incr enable_count
    }
    set mean_duty [expr {$enable_count ? $duty_sum / $enable_count : 0.0}]
    set model_duties [lsort -real -unique [list 0.1 0.25 0.5 0.75 0.9 [format %.3f $mean_duty]]]
    foreach duty $model_duties {
        for {set width 1} {$width <= 2 * $fanout_limit} {incr width} {
            set key "model $duty $width"
            set buffers [expr {$width > $fanout_limit ? ($width + $fanout_limit - 1) / $fanout_limit : 0}]
            make_probe $index $clock_rate($main_clock) $duty 0 $width $buffers
            dict set probe $key [list $index $buffers]
            incr index
        }
    }

    # clock-pin share of every register: its internal power with the clock stopped, against as it runs
    foreach row $registers {
        set name [dict get $row register]
        set full($name) [lindex [power_of $name] 0]
    }
    foreach row $registers {
        set pin [get_pins -quiet "[dict get $row register]/CLK"]
        if {$pin eq ""} { fail "no CLK pin on [dict get $row register]" }
        sta::set_power_pin_activity $pin 0 0
    }
    foreach row $registers {
        set name [dict get $row register]
        set clock_pin($name) [expr {$full($name) - [lindex [power_of $name] 0]}]
    }

    set table [open $out_dir/$design/groups.tsv w]
    puts $table "enable\thold_level\tregisters\tduty\tpower_now_mw\tclock_pins_mw\tpin_saving_mw\ttree_saving_mw\tmux_saving_mw\tgate_mw\tsubtree_mw\tsaving_mw\tsubtree_buffers"
    set rows {}
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        set width [llength $members]
        set duty [dict get [lindex $members 0] duty]
        lassign [dict get $probe $key] index buffers
        set now 0.0
        set pins 0.0
        set mux 0.0
        foreach member $members {
            set name [dict get $member register]
            set now [expr {$now + $instance_power($name)}]
            set pins [expr {$pins + $clock_pin($name)}]
            foreach cell [split [dict get $member feedback] ,] {
                if {$cell eq "-" || [info exists counted($cell)]} continue
                set counted($cell) 1
                if {[info exists instance_power($cell)]} { set mux [expr {$mux + $instance_power($cell)}] }
            }
        }
        set pin_saving [expr {$pins * (1.0 - $duty)}]
        set tree_saving [expr {$sink_power([dict get [lindex $members 0] clock]) * ($width - 1)}]
        set gate [lindex [power_of probe_gate_$index] 3]
        set subtree [expr {[probe_power $index $buffers] - $gate}]
        set saving [expr {$pin_saving + $tree_saving + $mux - $gate - $subtree}]
        lappend rows [list [lindex $key 0] [lindex $key 1] $width $duty $now $pins $pin_saving $tree_saving $mux $gate $subtree $saving $buffers]
    }
    foreach row [lsort -integer -decreasing -index 2 $rows] {
        set fields [lrange $row 0 3]
        foreach value [lrange $row 4 11] { lappend fields [mw $value] }
        lappend fields [lindex $row 12]
        puts $table [join $fields \t]
    }
    close $table

    set free [open $out_dir/$design/free_registers.tsv w]
    puts $free "register\tcell\tpower_mw"
    foreach row $registers {
        if {[dict get $row kind] eq "free"} {
            puts $free "[dict get $row register]\t[dict get $row cell]\t[format %.4f [expr {$instance_power([dict get $row register]) * 1e3}]]"
        }
    }
    close $free

    # the model groups, with the enable registers' mean clock-pin power
    set pin_sum 0.0
    foreach row $registers {
        if {[dict get $row kind] eq "enable" && [dict get $row clock] eq $main_clock} { set pin_sum [expr {$pin_sum + $clock_pin([dict get $row register])}] }
    }
    set mean_clock_pin [expr {$enable_count ? $pin_sum / $enable_count : 0.0}]
    set model {}
    foreach duty $model_duties {
        set savings {}
        for {set width 1} {$width <= 2 * $fanout_limit} {incr width} {
            lassign [dict get $probe "model $duty $width"] index buffers
            lappend savings [expr {$width * $mean_clock_pin * (1.0 - $duty) + $sink_power($main_clock) * ($width - 1) - [probe_power $index $buffers]}]
        }
        dict set model $duty $savings
    }

    return [dict create design $design mean_duty $mean_duty mean_clock_pin $mean_clock_pin model $model power $power_now tree $tree_power \
        leaf $leaf_power($main_clock) sink_power $sink_power($main_clock) \
        counts $counts powers $powers groups $rows]
}

file mkdir $out_dir
foreach lib $env(ESTIMATE_LIBS) {
    if {![file readable $lib]} { fail "cannot read $lib" }
    read_liberty $lib
}
if {[get_lib_cells -quiet */$gate_cell] eq ""} { fail "the Liberty has no $gate_cell" }
if {[get_lib_cells -quiet */$subtree_buffer] eq ""} { fail "the Liberty has no $subtree_buffer" }

set levels {}
foreach level $env(ESTIMATE_LEVELS) {
    file mkdir $out_dir/$env(ESTIMATE_${level}_DESIGN)
    lappend levels $level [estimate_level $level]
}

# the width: synthesis builds one gate for every few registers of an enable, so the width that
# gives the most saving per register at the workload's mean duty, up to the fanout limit
set width $fanout_limit
foreach {level result} $levels {
    set savings [dict get [dict get $result model] [format %.3f [dict get $result mean_duty]]]
    set best 1
    for {set candidate 1} {$candidate <= $fanout_limit} {incr candidate} {
        if {[lindex $savings $candidate-1] / $candidate > [lindex $savings $best-1] / $best} { set best $candidate }
    }
    dict set levels $level best_width $best
    set width [expr {min($width, $best)}]
}

set bins {1 2 4 8 16 32 64}
set summary [open $out_dir/summary.txt w]
puts $summary "Gating estimate of the workload activity, written by flow/gating_estimate.tcl (make low-power-estimate).\n"
set predicted {}
foreach {level result} $levels {
    set design [dict get $result design]
    set now [dict get $result power]
    puts $summary "== $design"
    puts $summary "power now [mw $now] mW, clock tree [mw [dict get $result tree]] mW"
    foreach kind {gated enable free} {
        puts $summary [format "%-7s registers %5d  %7s mW" $kind [dict get $result counts $kind] [mw [dict get $result powers $kind]]]
    }
    puts $summary "enable registers: mean duty [format %.3f [dict get $result mean_duty]], mean clock-pin power [format %.2f [expr {[dict get $result mean_clock_pin] * 1e6}]] uW"
    puts $summary "clock-tree leaf level [format %.2f [expr {[dict get $result sink_power] * 1e6}]] uW a sink\n"

    puts $summary "model group saving (uW) by width, with one gate and a $subtree_buffer for every $fanout_limit registers behind it"
    set header [format "%-6s" duty]
    for {set candidate 1} {$candidate <= 2 * $fanout_limit} {incr candidate} { append header [format "%7d" $candidate] }
    puts $summary $header
    dict for {duty savings} [dict get $result model] {
        set line [format "%-6s" $duty]
        foreach value $savings { append line [format "%7.2f" [expr {$value * 1e6}]] }
        puts $summary $line
    }
    puts $summary "most saving a register at the mean duty: width [dict get $result best_width]\n"

    puts $summary [format "%-8s %6s %9s %12s %12s %6s" width groups registers now_mW saving_mW losing]
    set total_saving 0.0
    set count 0
    set gated_registers 0
    set gate_cost 0.0
    set tree_relief 0.0
    foreach low $bins high [concat [lrange $bins 1 end] 100000] {
        set groups 0
        set registers 0
        set power 0.0
        set saving 0.0
        set losing 0
        foreach group [dict get $result groups] {
            lassign $group enable hold members duty group_now pins pin_saving tree_saving mux gate subtree group_saving
            if {$members < $low || $members >= $high} continue
            incr groups
            incr registers $members
            set power [expr {$power + $group_now}]
            set saving [expr {$saving + $group_saving}]
            if {$group_saving < 0} { incr losing }
            if {$members >= $width} {
                incr count
                incr gated_registers $members
                set total_saving [expr {$total_saving + $group_saving}]
                set gate_cost [expr {$gate_cost + $gate + $subtree}]
                set tree_relief [expr {$tree_relief + $tree_saving}]
            }
        }
        set label [expr {$high - $low == 1 ? $low : "$low-[expr {$high - 1}]"}]
        if {$high == 100000} { set label "$low+" }
        puts $summary [format "%-8s %6d %9d %12s %12s %6d" $label $groups $registers [mw $power] [mw $saving] $losing]
    }
    set after [expr {$now - $total_saving}]
    dict set predicted $level $after
    puts $summary "\ngroups of $width or more: $count groups, $gated_registers registers, saving [mw $total_saving] mW"
    puts $summary "clock tree: [mw [expr {[dict get $result tree] - $tree_relief}]] mW left on the free-running tree, [mw $gate_cost] mW in the new gates and the buffers behind them"
    puts $summary "predicted [mw $after] mW against [mw $now] mW now\n"

    set handle [open $out_dir/$design/groups.txt w]
    puts $handle "groups $count at width $width"
    close $handle
}

if {[dict exists $predicted ENGINE] && [dict exists $predicted TOP]} {
    set copies $env(ESTIMATE_PARTITION_COPIES)
    set block_now [expr {$copies * [dict get $levels ENGINE power] + [dict get $levels TOP power]}]
    set block [expr {$copies * [dict get $predicted ENGINE] + [dict get $predicted TOP]}]
    puts $summary "== block ($copies partitions and the top's own cells)"
    puts $summary "predicted [mw $block] mW against [mw $block_now] mW now"
}
foreach {level result} $levels {
    set handle [open $out_dir/[dict get $result design]/groups.txt]
    puts $summary "[dict get $result design]: [gets $handle]"
    close $handle
}
close $summary
puts [exec cat $out_dir/summary.txt]
