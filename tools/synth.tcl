set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(SYNTH_KIT)]} {
    set platform $::env(SYNTH_KIT)
}
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# plain flops only, since the mux-d twins are swapped in after the floorplan, and clock
# gates only from the wrapper, with dfrbp_2 and sighold barred as in the kit's flow
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# the low-power derivative frees the gate with a test enable, which the kit's Liberty
# bars as well, and gates enable registers of at least the estimate's width
set clock_gate ""
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
    set clock_gate $::env(SYNTH_CLOCK_GATE)
    unset_dont_use $clock_gate
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# registers pair by name with the RTL for the sign-off and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -not_behind_gates \
        -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}

link_design $top
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium -stages $out/stages
if {$clock_gate ne ""} {
    write_hints $out/hints
    write_register_record $out/registers.tsv
}

write_netlist -flat -paths $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
