include = "signoff/tr_tile.limits.toml"
design = "designs/tr_tile.json"

[vars]
build = "build"

[files]
synth = "$build/tr_tile/synth.v"
odb = "$build/tr_tile/final.odb"
gds = "$build/tr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the floorplan and placement stages"

# Tile port budgets, derived from the top's port budgets and the runs across the south strip and the north spine.
[[timing.port]]
name = ["eq_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["eq_valid"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["coef*", "threshold*", "radius*", "reset"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
