include = "signoff/obt_top16.limits.toml"
design = "designs/obt_top16.json"
patience = 4

[files]
synth = "build/flow_top16/synth/obt_top16.v"
def = "build/flow_top16/final/obt_top16.def"
gds = "build/flow_top16/final/obt_top16.gds"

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
# The stitch also rewires each tile's scan_in from its port to the last top flop of the chain; with
# scan_en low the tiles never read it, so both netlists compare with it held.
hold = { scan_en = 0, "u_top.g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bit 6 of a result tag is bit 3 of the tile number, which is the result port's own tile group: res0
# returns tiles 0 to 7 and res1 tiles 8 to 15.
[[allow]]
what = "constant_output"
names = ["res0_tag[6]", "res1_tag[6]"]
reason = "the top tag bit of each result port is that port's tile group, fixed by the port"

# The scan ports carry no data in function mode, where scan_en holds every scan mux off and scan_out is a
# false path; only their driver and load are stated for that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10


# Outline of sixteen tiles: six south columns, 10 um channels and the spine.
[[goal]]
figure = "die_area_um2"
max = 321000
