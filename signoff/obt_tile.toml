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

# Tile port budgets, derived from the top: the top drives every input from a flop within about 400 um and
# takes every output into a flop beside the tile's column. An output of a far-row tile drives about 110 um
# of wire to the spine, about 40 fF.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 40

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 40
