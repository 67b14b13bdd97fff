Top placement at twelve tiles
=============================

The top runs synthesis with the tile as a hardened block (through a timing
view written from the placed tile), floorplan, power grid, global placement
and a global-route probe.

The first probe, at sixteen tiles with one pair of node-bus registers, missed
by 194 ps after placement and 450 ps with global-route parasitics, from
``u_dispatch.node0_data_q`` to the far tiles of the south arm. The node bus
now comes from one register copy for each group of four tiles. The first
twelve-tile run with those copies placed freely missed by 494 ps and
overflowed the 48 um spine (M6 at 101%). Three changes followed:

* the spine was raised to 64 um, which brought its horizontal layers to
  about 75%,
* each group's copy is fenced in the spine beside its group, with one
  repeater a wire above the far column, and
* the ray-bus and configuration registers are fenced mid-spine, because at
  the west edge the far tiles missed by about 200 ps.

=====================================  ==========  ==========  ==========
figure                                 16 tiles    12, first   12, now
=====================================  ==========  ==========  ==========
WNS at SS, placed, ps                  -194        -494        -26.8
WNS at SS, global-route parasitics     -450        -686        -111
global-route overflow, total           28,295      609,357     147,776
overflow outside the tiles             n/a         n/a         13,242
placed top cells (no taps)             38,180      63,935      38,807
=====================================  ==========  ==========  ==========

The three placed misses are on the ray bus to tile 9. ``res0_ready`` and
``res1_ready`` reach only their own output stage, and no path runs from
``ray_config`` to ``ray_ready`` (``report_checks -through``).

Open: the remaining overflow lies evenly over every tile on M2, M4 and M6,
about one track a gcell, which looks like the accounting of the tile's
obstruction against the derated capacity, but it was not traced to nets. The
column channels carry about 7,000 of vertical overflow where the far rows'
control pins reach the spine. No clock tree, scan stitching or routing has
been run at the top.
