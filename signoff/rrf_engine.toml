include = "signoff/rrf_engine.limits.toml"
design = "designs/rrf_engine.json"
patience = 3

[files]
synth = "build/flow/rrf_engine/synth.v"
def = "build/flow/rrf_engine/final.def"
gds = "build/flow/rrf_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrf_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

# port budgets of the partition, derived from the top's floorplan in doc/partition_budgets.rst
[[timing.port]]
name = ["*"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
