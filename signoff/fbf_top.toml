include = "signoff/fbf_top.limits.toml"
design = "designs/fbf_top.json"
patience = 4

[files]
synth = "build/flow/fbf_top/synth.v"
odb = "build/flow/fbf_top/final.odb"
gds = "build/flow/fbf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbf_top.shift.sdc"]

[[macro]]
name = "fbf_tile"
lef = "build/flow/fbf_tile/views/fbf_tile.lef"
gds = "build/flow/fbf_tile/final.gds"
lib = { slow = "build/flow/fbf_tile/views/fbf_tile_SS.lib", typical = "build/flow/fbf_tile/views/fbf_tile_TT.lib", fast = "build/flow/fbf_tile/views/fbf_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
