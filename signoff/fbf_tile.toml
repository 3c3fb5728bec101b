include = "signoff/fbf_tile.limits.toml"
design = "designs/fbf_tile.json"

[files]
synth = "build/flow/fbf_tile/synth.v"
odb = "build/flow/fbf_tile/final.odb"
gds = "build/flow/fbf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbf_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# PORT BUDGETS
# The tile's ports face the top's own registers, so their budgets are the
# top's share of each cycle, derived in the tile SDC.
[[timing.port]]
name = "xin_data*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "xout_data*"
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drain_in*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drain_out*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tile_pos*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# HAND-OFF VIEWS
# The views committed under views/ for the chip must equal those that make handoff has just written from the final
# database.
[[rebuilt]]
committed = "views/fbf_tile.lef"
built = "build/handoff/fbf_tile/fbf_tile.lef"

[[rebuilt]]
committed = "views/fbf_tile_SS.lib"
built = "build/handoff/fbf_tile/fbf_tile_SS.lib"

[[rebuilt]]
committed = "views/fbf_tile_FF.lib"
built = "build/handoff/fbf_tile/fbf_tile_FF.lib"
