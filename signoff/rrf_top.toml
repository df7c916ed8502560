include = "signoff/rrf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rrf_top/synth.v"
def = "build/flow/rrf_top/final.def"
gds = "build/flow/rrf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrf_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rrf_engine"
lef = "build/flow/rrf_engine/views/rrf_engine.lef"
gds = "build/flow/rrf_engine/final.gds"
lib = { slow = "build/flow/rrf_engine/views/rrf_engine_slow.lib", typical = "build/flow/rrf_engine/views/rrf_engine_typ.lib", fast = "build/flow/rrf_engine/views/rrf_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"
