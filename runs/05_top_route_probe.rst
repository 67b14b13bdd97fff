Top global route, scan and clock tree
=====================================

Run 03 left 147,776 tracks of global-route overflow, about 134,600 of them
spread evenly over the tiles on M2, M4 and M6. We traced the guides: 3,130
nets had guides on M2 to M6 inside the tiles (45,577, 50,919 and 54,064
net-gcells on M2, M4 and M6), which matches the overflow, so the wires were
real. They came from cells that the placer had put in the channels between
tiles, for example the far-column repeater ``bus_south_0650``, which should
sit at the spine edge and stood in a column channel, so its wire crossed
tile 1 on M4 and M6.

Fixes kept, each after it improved the probe:

* the arms lose their rows and carry a hard placement blockage,
* the far-column repeaters are fenced into a band at the spine edge,
* the spine grows from 64 to 88 um, since groups 0 and 2 both cross the gap
  between the western columns,
* M4 and M6 are derated by 15% instead of 25%, because they carry the long
  straight bus runs,
* the channels grow from 8 to 10 um, and
* the ray bus, configuration, reset and each tile's take, ray-valid and
  result-ready wires get one repeater per column (688 in all). Without them
  ``take1`` into tile 9 missed by 337 ps.

Fencing the bus inverters beside their register copy made the overflow worse
(6,556) and was dropped.

=================  ========  =====  ========  =====  ========  =====  ========
run                M2        M3     M4        M5     M6        M7     total
=================  ========  =====  ========  =====  ========  =====  ========
run 03             46,731    5,023  46,123    4,376  44,654    869    147,776
this run           0         0      0         0      2         0      2
=================  ========  =====  ========  =====  ========  =====  ========

Placed WNS at SS is -33.0 ps (the tiles now read through their routed views,
which make every tile input about 170 ps later than the placed views did) and
placed hold is +26.6 ps.

Scan and clock tree
-------------------

The top's 8,295 flops are swapped to scan flops after the floorplan. Chains
2k and 2k+1 take the 64 top flops nearest tile k's scan input and then run
through the tile's two chains. Chains 24 to 31 take about 845 top flops each.
The longest chain is 4,111 flops. ``scan_en`` has a tree of 326 buffers.

The tree runs from the clock pin at the notch corner (391 BUFx12, latency
226 to 468 ps). The tiles' clock pins are driven early by their own insertion
delay (213 to 256 ps at SS), which the builder reads from the routed views.

=============================  ==============  =========  ==========
stage                          setup WNS ps    hold ps    top cells
=============================  ==============  =========  ==========
after the tree and repair      +29.5           +17.8      39,335
after global route and repair  -95.5           +10.3      44,786
=============================  ==============  =========  ==========

After the tree the global route overflows by 924 tracks, nearly all at the
western column gap in the spine, where the tree wires and the repair buffers
land on the bus crossing. Hold repair added 7,365 buffers, almost all on the
node-port intake registers, which the tree clocks up to 150 ps after the mean
arrival, beyond sign-off's window for port registers.

Next: a clock trunk along the spine with the intake registers early, which
should remove most hold buffers and the overflow that they cause. Detailed
routing waits for a global route without overflow. No scan simulation, shift
mode timing or sign-off run has been made at the top.
