include = "signoff/obt_tile.limits.toml"
design = "designs/obt_tile.json"

[files]
synth = "build/flow_tile/synth/obt_tile.v"
def = "build/flow_tile/final/obt_tile.def"
gds = "build/flow_tile/final/obt_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/obt_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/obt_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
