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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition takes its reset already synchronized by the top, whose reset synchronizers read test_mode, and its clock gates take their test enable from scan_en. The port stays so that the partition's pins match the top's instances and the LEF."

# port budgets of the partition, derived from the top's floorplan in doc/partition_budgets.rst
[[timing.port]]
name = ["*"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
