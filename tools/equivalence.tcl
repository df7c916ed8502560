set options [dict create blackbox {} clocks clk threads 4 budget 600 constants {scan_en 0} remove_port scan_out \
    stages {} hints {} kit {}]
set files {}
foreach {name value} $argv {
    if {$name eq "--"} {
        set files [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
        break
    }
    dict set options [string trimleft $name -] $value
}
foreach required {level netlist out} {
    if {![dict exists $options $required]} {
        puts "FAIL equivalence: -$required is missing"
        exit 1
    }
}
dict with options {}
if {($stages eq "") == ($hints eq "")} {
    puts "FAIL equivalence: give exactly one of -stages and -hints"
    exit 1
}
set start [clock seconds]
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
# a level synthesized on the updated kit is read with that kit's cells
if {$kit ne ""} {
    set platform_libs [file normalize $kit/lib]
}
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty [list $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

proc fail {message} {
    puts "FAIL equivalence of $::level: $message"
    exit 1
}

foreach path [concat [list $netlist] $stages $hints $files $liberty] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
if {[llength $files] == 0} {
    fail "no RTL files"
}

# the hints' first comment lines name the keys that the job needs (clock gates as
# enables, say) and the kept modules whose moves they leave open
set needed {}
if {$hints ne ""} {
    if {![file exists $hints/hints.lec]} {
        fail "$hints/hints.lec is missing"
    }
    set handle [open $hints/hints.lec]
    foreach line [split [read $handle] \n] {
        if {![string match #* $line]} break
        set line [string trim [string range $line 1 end]]
        if {[regexp {^the job needs (.*)$} $line -> keys]} {
            foreach key [split $keys ,] {
                if {![regexp {^\s*([a-z_]+):\s*(\S+)\s*$} $key -> name value]} {
                    fail "key not read in $hints/hints.lec: $line"
                }
                dict set needed $name $value
            }
        } elseif {![string match generated-by:* $line]} {
            puts "note: $hints/hints.lec: $line"
        }
    }
    close $handle
}

# the checker refuses paths through links and inputs in its working folder
file delete -force $out
file mkdir $out/inputs
set out [exec realpath $out]
set inputs $out/inputs

# reference from the RTL, without the scan outputs that only the layout drives
set ref_command [list timeout 600 gatesyn ref --top $level --threads $threads -o $inputs/ref.v --findings $inputs/findings.txt]
foreach lib $liberty {
    lappend ref_command --lib $lib
}
foreach module $blackbox {
    lappend ref_command --blackbox $module
}
foreach port $remove_port {
    lappend ref_command --remove-port $port
}
if {[catch {exec {*}$ref_command {*}$files >& $out/ref.log} message]} {
    fail "the reference was not written ($out/ref.log)"
}
set golden_x free
set handle [open $inputs/findings.txt]
foreach line [split [read $handle] \n] {
    set kind [lindex $line 0]
    if {$kind eq "stop"} {
        fail "the reference stopped: $line"
    }
    # an x in the RTL (such as a read past a table's end) may take any value in the netlist
    if {$kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "note: $line"
    }
}
close $handle

# netlist copy with the scan outputs made internal
set handle [open $netlist]
set text [read $handle]
close $handle
foreach port $remove_port {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set body [string range $text [expr {$header_end + 1}] end]
    if {![regsub "(\[(,\]\\s*)$port\\s*(\[,)\])" $header {\1\2} header]} {
        fail "$port is not in the port list of $netlist"
    }
    regsub {,\s*,} $header {,} header
    regsub {\(\s*,} $header {(} header
    regsub {,\s*\)} $header {)} header
    if {![regsub "\\n(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body "\n\\1wire\\2 $port;" body]} {
        fail "$port is not declared an output in $netlist"
    }
    set text $header$body
}
set handle [open $inputs/netlist.v w]
puts -nonewline $handle $text
close $handle
if {$hints ne ""} {
    file copy $hints $inputs/hints
    set guides inputs/hints
} else {
    file copy $stages $inputs/stages
    set guides inputs/stages
}

# job
set constant_map [join [lmap {name value} $constants {string cat "$name: $value"}] ", "]
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: $level"
puts $job "verilog_design2_top: $level"
puts $job "liberty_files: \[[join [lmap lib $liberty {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
# with two clocks the pulse and crossing guards can't be applied, so crossings stay with sign-off
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {$constant_map}"
dict for {name value} $needed {
    puts $job "$name: $value"
}
puts $job "hints: \['$guides'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# only exit 0 is a proof, since 1 is a difference and 2 no answer
cd $out
set status [catch {exec timeout [expr {$budget + 120}] eqcheck --config job.yaml >& run.log} message options_out]
set code 0
if {$status} {
    set code [lindex [dict get $options_out -errorcode] end]
    if {![string is integer -strict $code]} {
        set code 5
    }
}
set verdict [exec sh -c {grep -h "Verdict" run.log eqcheck.log 2>/dev/null | tail -n 1 || true}]
set seconds [expr {[clock seconds] - $start}]
puts "$level: $netlist against the RTL, exit $code, $seconds s"
puts "  $verdict"
if {$code != 0} {
    fail "eqcheck exit $code, see $out/run.log"
}
# a pass must be under the keys that the hints asked for
dict for {name value} $needed {
    if {[string first "$name: $value" $verdict] < 0} {
        fail "the verdict does not name $name: $value, see $out/run.log"
    }
}
puts "PASS equivalence of $level: $netlist"
