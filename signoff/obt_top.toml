include = "signoff/obt_top.limits.toml"
design = "designs/obt_top.json"
patience = 4

[files]
synth = "build/flow_top/synth/obt_top.v"
def = "build/flow_top/final/obt_top.def"
gds = "build/flow_top/final/obt_top.gds"

[[macro]]
name = "obt_tile"
lef = "build/flow_tile/views/obt_tile.lef"
gds = "build/flow_tile/final/obt_tile.gds"
lib = { slow = "build/flow_tile/views/obt_tile_SS.lib", typical = "build/flow_tile/views/obt_tile_TT.lib", fast = "build/flow_tile/views/obt_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/obt_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/obt_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The scan ports carry no data in function mode, where scan_en holds every scan mux off and scan_out is a
# false path; only their driver and load are stated for that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
