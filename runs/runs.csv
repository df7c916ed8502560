run,date,commit or state,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
engine_scan_order,2026-12-24,uncommitted; FIT_LANES=3; partition 1478.4 um wide,rrf_engine,placed,-0.788,-48.736,-0.455,,,1134089
engine_scan_order_fixed,2026-12-24,uncommitted; FIT_LANES=3; partition 1478.4 um wide,rrf_engine,placed,0.202,0.000,-0.463,,,1130487
top_scan_ports,2026-12-24,uncommitted; FIT_LANES=3; partition 1478.4 um wide,rrf_top,placed,-0.482,-0.767,-0.535,,,599981
top_scan_ports_fixed,2026-12-24,uncommitted; FIT_LANES=3; partition 1478.4 um wide,rrf_top,placed,0.121,0.000,-0.435,,,599981
engine_full_size,2026-12-24,uncommitted; rtl c958adbbf7e7; FIT_LANES=3,rrf_engine,placed,0.040,0.000,-0.467,,,1130277
top_full_size,2026-12-24,uncommitted; rtl c958adbbf7e7; FIT_LANES=3,rrf_top,placed,-0.000,-0.000,-0.462,,,590838
engine_two_lanes,2026-12-24,uncommitted; rtl c958adbbf7e7 with FIT_LANES=2,rrf_engine,placed,-0.027,-0.027,-0.453,,,955378
top_two_lanes_row,2026-12-24,uncommitted; rtl c958adbbf7e7 with FIT_LANES=2; hit buffers in a row,rrf_top,placed,-0.100,-0.382,-0.314,,,599283
top_two_lanes_stack,2026-12-24,uncommitted; rtl c958adbbf7e7 with FIT_LANES=2; hit buffers stacked,rrf_top,placed,-0.032,-0.057,-0.475,,,593741
engine_one_lane,2026-12-24,uncommitted; FIT_LANES=1; partition 1486.08 um wide,rrf_engine,placed,0.148,0.000,-0.459,,,785414
top_one_lane,2026-12-24,uncommitted; FIT_LANES=1; register slices at the partitions,rrf_top,placed,0.210,0.000,-0.484,,,721525
engine_first_route,2026-12-24,uncommitted; FIT_LANES=1; sign-off figures,rrf_engine,routed,0.184,0.000,0.051,0,0,802164
top_first_global_route,2026-12-24,uncommitted; FIT_LANES=1; hit buffer SRAMs over the partitions' pins,rrf_top,global route failed,-0.119,-0.119,0.068,1907,,
engine_pin_zone,2026-12-24,uncommitted; FIT_LANES=1; pins east of the hit buffers; layout tool extraction,rrf_engine,routed,0.463,0.000,0.077,0,0,801000
top_pin_zone,2026-12-24,uncommitted; FIT_LANES=1; channels unadjusted; layout tool extraction,rrf_top,routed,0.373,0.000,0.050,0,9,
engine_slew_bound,2026-12-24,uncommitted; FIT_LANES=1; clock sink slew bound 0.15 ns; sign-off figures,rrf_engine,routed,0.223,0.000,0.062,0,0,803434
top_route_eco,2026-12-24,uncommitted; FIT_LANES=1; flagged net rerouted with another seed; layout tool extraction,rrf_top,routed,0.661,0.000,0.071,0,0,
top_first_signoff,2026-12-24,uncommitted; FIT_LANES=1; unblocked partition abstract; sign-off figures,rrf_top,routed,0.537,0.000,0.056,0,1,
top_blocked_abstract,2026-12-24,uncommitted; FIT_LANES=1; clipped blocked abstract; SRAM clock slew bound; layout tool extraction,rrf_top,routed,0.303,0.000,0.057,0,0,
top_blocked_abstract_drc,2026-12-24,uncommitted; FIT_LANES=1; clipped blocked abstract; sign-off drc and slack,rrf_top,routed,0.206,0.000,0.056,0,88,
engine_rtl_79c7f34,2026-12-24,0f9d048; first rebuild on the new RTL; layout tool extraction,rrf_engine,routed,0.632,0.000,0.066,0,0,
top_rtl_79c7f34,2026-12-24,0f9d048; first rebuild on the new RTL; layout tool extraction,rrf_top,routed,0.489,0.000,0.070,0,0,
top_partition_sinks_flat,2026-12-24,0f9d048; partition pins as tree sinks; flat timing at maximum RC,rrf_top,routed,0.376,,0.006,,,
top_partition_trunk_flat,2026-12-24,uncommitted on 0f9d048; partition trunk and register delay chain; flat timing at maximum RC,rrf_top,routed,-0.000,,0.027,,,
engine_pin_edge_margin_signoff,2026-12-24,uncommitted on 0f9d048; rows 1.26 um short of the pin edge; repairs keep logic; sign-off figures,rrf_engine,routed,-0.031,-0.032,0.051,0,0,556845
top_pin_edge_drc,2026-12-24,uncommitted on ef273ca; partitions with the pin edge margin; sign-off drc only,rrf_top,routed,,,,,0,
top_partition_trunk_signoff,2026-12-24,uncommitted on ef273ca; partition trunk; sign-off figures,rrf_top,routed,0.258,0.000,0.060,0,0,429561
engine_timing_eco_stage,2026-12-24,uncommitted on 5f39020; reroute stage with timing edits on extraction as sign-off's; the stage's own figures,rrf_engine,routed,0.102,0.000,0.054,0,0,
engine_timing_eco_signoff,2026-12-24,uncommitted on 5f39020; reroute stage with timing edits; sign-off figures,rrf_engine,routed,0.144,0.000,0.051,0,0,557200
top_sram_lead_072_flat,2026-12-24,uncommitted on 5f39020; top SRAM lead aim 0.72 ns; flat timing at maximum RC,rrf_top,routed,0.181,,-0.001,,,
top_hold_margin_008_flat,2026-12-24,uncommitted on 5f39020; top SRAM lead aim 0.72 ns and hold margin 0.08 ns; flat timing at maximum RC,rrf_top,routed,0.121,,0.034,,,
top_hold_margin_008_signoff,2026-12-24,uncommitted on 5f39020; top SRAM lead aim 0.72 ns and hold margin 0.08 ns; sign-off figures,rrf_top,routed,0.239,0.000,0.049,0,0,428930
kit_update_extraction_installed,2026-12-24,uncommitted on 47b4814; frozen partition database; sign-off parasitics on the installed kit; result_ready 0.0397 pF at slow,rrf_engine,routed,,,,,,
kit_update_extraction_updated,2026-12-24,uncommitted on 47b4814; frozen partition database; sign-off parasitics on the updated kit; result_ready 0.0445 pF at slow and every net x1.12 at each corner,rrf_engine,routed,,,,,,
kit_update_banned_master,2026-12-24,uncommitted on 47b4814; ECO configuration on the frozen partition database; size and structure and routing fail on its 6 banned masters,rrf_engine,routed,,,,,,
bench_rate_window,2026-12-24,uncommitted on 47b4814; bench rate window over whole groups of results; workload 369 and rows16 446 cycles an event (361 and 407 before),rrf_top,rtl bench,,,,,,
partition_antennas_top,2026-12-24,uncommitted on 144d9ed; partition abstract antenna figures held to the layout and no diodes placed by hand at the partitions; the flow's own figures,rrf_top,routed,0.419,0.000,0.089,0,0,
kit_update_whatif_raised,2026-12-24,uncommitted on 47b4814; frozen layouts of 5662eca; updated kit's Metal1-5 capacitance; 0.625 ns transition limit; 1446 slew misses,rrf_engine,routed,-0.140,,0.062,,,
kit_update_whatif_swapped,2026-12-24,uncommitted on 47b4814; as kit_update_whatif_raised with 13327 banned instances swapped in place on the routed wires; 1132 slew misses,rrf_engine,routed,-0.004,,0.061,,,
kit_update_whatif_raised,2026-12-24,uncommitted on 47b4814; frozen layouts of 5662eca; updated kit's Metal1-5 capacitance; 0.625 ns transition limit; 2070 slew misses,rrf_top,routed,0.180,,0.047,,,
kit_update_whatif_swapped,2026-12-24,uncommitted on 47b4814; as kit_update_whatif_raised with 9724 banned instances swapped in place on the routed wires; 686 slew misses,rrf_top,routed,0.173,,0.037,,,
kit_update_eco,2026-12-24,uncommitted on 47b4814; ECO stage on the frozen layouts of 5662eca; 99.1% of other cells kept; sign-off subset passed,rrf_engine_eco,routed,0.115,0.000,0.094,,0,
kit_update_eco,2026-12-24,uncommitted on 47b4814; ECO stage on the frozen layouts of 5662eca with the ECO partition's views; 99.2% of other cells kept,rrf_top_eco,routed,0.247,0.000,0.112,,0,
engine_flow_parasitics_before,2026-12-24,5662eca layouts; flow final report on the layout tool's extraction; sign-off setup 0.144 hold 0.051,rrf_engine,routed,0.240,0.000,0.056,,0,557202
top_flow_parasitics_before,2026-12-24,5662eca layouts; flow final report on the layout tool's extraction; sign-off setup 0.239 hold 0.049,rrf_top,routed,0.367,0.000,0.082,,0,
engine_flow_parasitics,2026-12-24,uncommitted on 1af29c5; extraction as sign-off's in the route ECO and final report; LEF cut resistances in the estimates; 0.625 ns transition limit; sign-off setup 0.347 hold 0.081,rrf_engine,routed,0.347,0.000,0.081,,0,565210
top_flow_parasitics,2026-12-24,uncommitted on 1af29c5; as engine_flow_parasitics with eco_slew 0.3; sign-off setup 0.202 hold 0.067; flat setup 0.109 hold 0.051,rrf_top,routed,0.203,0.000,0.068,,0,
closure_signoff_b53623c,2026-12-25,b53623c clean clone; make signoff with --record; four levels SIGNOFF PASS; ECO flat check failed on 22 SRAM lead items,rrf_top_eco,routed,0.443,0.000,0.084,,0,447640
closure_signoff_ee0904f,2026-12-25,ee0904f clean clone; make signoff with --release; four levels SIGNOFF PASS; ECO flat check failed on 8 SRAM leads under 0.7 ns,rrf_top_eco,routed,0.444,0.000,0.084,,0,447585
release_signoff_engine,2026-12-25,fd05485 clean clone; make signoff with --release; every step passed,rrf_engine,routed,0.347,0.000,0.081,,0,565209
release_signoff_top,2026-12-25,fd05485 clean clone; make signoff with --release; every step passed,rrf_top,routed,0.502,0.000,0.069,,0,429156
release_signoff_engine_eco,2026-12-25,fd05485 clean clone; make signoff with --release; every step passed,rrf_engine_eco,routed,0.099,0.000,0.093,,0,601778
release_signoff_top_eco,2026-12-25,fd05485 clean clone; make signoff with --release; every step passed,rrf_top_eco,routed,0.444,0.000,0.084,,0,447585
partition_mutants,2026-12-25,8c144b5; partition mutants 28 of 30 and 18 of 20; four survivors argued with no bench change,rrf_engine,rtl mutants,,,,,,
release_signoff_repeat,2026-12-25,fd05485 second clean clone; make signoff with --release; every step passed with the same figures at all four levels,rrf_top_eco,routed,0.444,0.000,0.084,,0,447585
spares_engine,2026-12-25,uncommitted spare stage on c42efcf with the release 1.0 build; make eco-engine with the spare stage; 42 groups 1.51% of cell area,rrf_engine_eco,routed,0.098,0.000,0.093,,0,
spares_top,2026-12-25,uncommitted spare stage on c42efcf with the release 1.0 build; make eco-top with the spare stage; 32 groups 1.54% of cell area,rrf_top_eco,routed,0.437,0.000,0.086,,0,
fill_keepout_trials,2026-12-25,uncommitted before 166520d; partition fill with clock keep-outs 2.0/2.0 to 1.2/0.8 um; Metal2 33.50% to 35.91%,rrf_engine_eco,fill,,,,,,
fill_timing,2026-12-25,74bf532; check-fill-timing on grounded fill with the 1.2/0.8 um clock keep-out; flat setup and hold,flat,routed,0.027,0.000,0.015,,,
signoff_record_eco,2026-12-25,74bf532 in a clone with the 1.1 ECO build; signoff run --record at both ECO levels; SIGNOFF PASS with density,rrf_top_eco,routed,0.437,0.000,0.086,,0,454578
kit_update_whatif_release_raised,2026-12-25,1ed6784 with the release 1.1 build; frozen layouts of release 1.1 (figures as the closure's of b53623c); updated kit's Metal1-5 capacitance; 0 slew misses,rrf_engine,routed,0.166,,0.090,,,
kit_update_whatif_release_swapped,2026-12-25,1ed6784 with the release 1.1 build; as kit_update_whatif_release_raised with 13633 banned instances swapped in place on the routed wires; 0 slew misses,rrf_engine,routed,0.119,,0.075,,,
kit_update_whatif_release_raised,2026-12-25,1ed6784 with the release 1.1 build; frozen layouts of release 1.1 (figures as the closure's of b53623c); updated kit's Metal1-5 capacitance; 1 slew miss,rrf_top,routed,0.468,,0.067,,,
kit_update_whatif_release_swapped,2026-12-25,1ed6784 with the release 1.1 build; as kit_update_whatif_release_raised with 8461 banned instances swapped in place on the routed wires; 1 slew miss,rrf_top,routed,0.465,,0.057,,,
fill_timing_quarter,2026-12-25,4f13931 with the release 1.1 build; check-fill-timing FILL_SHARE=_quarter (every fourth fill rectangle grounded); flat setup slow and hold fast,flat,routed,0.083,0.000,0.021,,,
fill_timing_half,2026-12-25,4f13931 with the release 1.1 build; check-fill-timing FILL_SHARE=_half (every second fill rectangle grounded); flat setup slow and hold fast,flat,routed,0.063,0.000,0.019,,,
fill_hold_sweep,2026-12-25,4f13931 with the release 1.1 build; fill-hold-sweep at fast and typ with none/quarter/half/all of the fill; worst hold falls at every step; 7 of 267 pins under 0.1 ns turn and none ends over 0.0009 ns below its worse end,flat,routed,,,0.015,,,
metal_eco_mux,2026-12-25,a7d575e with the release 1.1 build; metal-only patch with a MUX2 on every response D and the capture enable's root; worst new path bit 1,rrf_top_metal_eco,routed,-0.091,,0.104,,0,
metal_eco,2026-12-25,238d81e with the release 1.1 build; bit 1 ends in INV2 and NAND2 and each group takes a buffered copy of the capture enable; 22 spares; 70 existing nets rewired,rrf_top_metal_eco,routed,0.332,0.000,0.104,,0,
metal_eco_signoff,2026-12-25,238d81e with the release 1.1 build; signoff run --only logic timing layout decks; all 23 checks passed,rrf_top_metal_eco,final,0.331,,0.086,,0,454578
metal_eco_refill,2026-12-25,47f93fd with the release 1.2 build; local refill keeps release 1.1's top fill and removes 571 barred tiles (Metal1 6; Metal2 51; Metal3 139; Metal4 264; Metal5 111) and adds none; check-fill-timing-metal flat setup slow and hold fast,flat,routed,0.027,0.000,0.015,,,
metal_eco_refill_signoff,2026-12-25,47f93fd with the release 1.2 build; signoff run --only drc and lvs on the refilled GDS with the density deck and --only frozen; all passed,rrf_top_metal_eco,final,,,,,0,
