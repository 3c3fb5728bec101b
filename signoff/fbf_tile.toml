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
