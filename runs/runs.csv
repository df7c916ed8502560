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
