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

# scan ports in shift mode, the project's own budget
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
