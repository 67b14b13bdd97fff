Power recovery of both tops
===========================

Release 1.1 signs off ``obt_top16`` at 288.4 mW in the workload run and
``obt_top`` at 192.1 mW. The specification now sets power goals of 245 mW
and 175 mW on the same run (*Parinacota-OBT specification*, section Power
recovery). We measured first, changed the dispatch copies' clock-gate
enables, tried a second trunk source and several routings of ``obt_top16``
over its near tiles, and laid out both tops again. Every layout in this
record was built from commit ``7fdb154``'s RTL or later, with the tile of
release 1.0 unchanged.

Breakdown of release 1.1
------------------------

``make power-breakdown`` simulates the bench's ``workload`` run on a top's
final netlist (the tile RTL in each tile instance), dumps the top's nets,
and has the layout tool compute each cell's power at TT from the final
extraction. ``scripts/power_breakdown.py`` assigns every cell to one line.
Over the run from reset release, which is the window that sign-off counts,
the totals are within 0.25 mW of sign-off's ``power_mw``
(``runs/power_breakdown_obt_top16_r11.txt``,
``runs/power_breakdown_obt_top_r11.txt``). The bench's own measurement
window holds only the sustained traffic and reads about 10% more; both
windows are in the reports.

====================================  ===============  ===============
line (mW, run from reset release)     ``obt_top16``    ``obt_top``
====================================  ===============  ===============
clock tree                            2.0              1.1
dispatch copies, spans, repeaters     67.6             39.4
copies' gated clocks                  2.2              1.2
skid registers and trunk              24.4             9.2
node-port wires                       4.5              1.1
merge trees                           4.1              2.5
ray port and configuration            1.1              0.7
rest                                  0.7              0.5
top                                   106.6            55.7
tiles                                 182.0            136.5
total                                 288.6            192.2
====================================  ===============  ===============

The copies and their column repeaters take 63% of ``obt_top16``'s top,
because every copy of a port loaded on each of that port's nodes.

Cause 1, the copy enables
-------------------------

Each copy's clock gate now opens only for a node that its port sends into
its own group (``7fdb154``). The enable is built from the group's own four
tiles' head and busy bits, and the group is decoded at intake and
registered with the head (16 flops at sixteen tiles). The take bits, the
latency (33 cycles) and the throughput are unchanged, and the bench passes
all twelve runs at twelve and at sixteen tiles.

The copy-enable path got shorter, not longer
(``runs/trunk_paths_obt_top16_r12.txt`` against
``runs/trunk_paths_obt_top16.txt``):

===============================  =============  =============
worst at SS                      release 1.1    release 1.2
===============================  =============  =============
copy enables, placed             -74.3 ps       +4.0 ps
copy enables, routed             +42.2 ps       +108.6 ps
trunk bit 575, routed            +141.5 ps      +169.8 ps
merge levels 2 and 3, routed     +85.7 ps       +132.6 ps
===============================  =============  =============

The placed figures are the probe's on the skid band's placement, with
ideal clocks. Both tops' layouts rebuilt identically at 5 and at 8 threads
of the layout tool.

Breakdown of release 1.2's layouts (``runs/power_breakdown_obt_top16_r12.txt``,
``runs/power_breakdown_obt_top_r12.txt``), against release 1.1, over the run
from reset release:

====================================  ==================  ==================
line (mW, run from reset release)     ``obt_top16``       ``obt_top``
====================================  ==================  ==================
clock tree                            2.0 → 2.1           1.1 → 1.2
dispatch copies, spans, repeaters     67.6 → 17.6         39.4 → 13.7
copies' gated clocks                  2.2 → 0.6           1.2 → 0.4
skid registers and trunk              24.4 → 25.1         9.2 → 8.8
node-port wires                       4.5 → 4.4           1.1 → 1.0
merge trees                           4.1 → 3.6           2.5 → 2.4
ray port and configuration            1.1 → 1.1           0.7 → 0.6
rest                                  0.7 → 0.7           0.5 → 0.5
top                                   106.6 → 55.0        55.7 → 28.7
tiles                                 182.0 → 162.2       136.5 → 121.7
total                                 288.6 → 217.3       192.2 → 150.4
====================================  ==================  ==================

The tiles count at the tile's own sign-off power, which fell from 11.38 to
10.14 mW with the tile's layout unchanged. The tile's sign-off runs the
block's bench, and a tile's node inputs now change only when its own
group's copy loads. Cause 1 saved 51.6 mW in ``obt_top16``'s top and
19.8 mW in its tiles, and 27.0 mW and 14.8 mW in ``obt_top``. The top's
share is more than the plan's three quarters and two thirds of the copies'
switching, because the repair buffers after the copies stopped switching
with them. Sign-off reads 217.1 mW and 150.4 mW, so both goals, and the
plan's aim of 235 mW for ``obt_top16``, are met by this change alone.

Cause 2, a second trunk source
------------------------------

After cause 1 the skid registers and trunk are the largest line of
``obt_top16``'s top (25.1 mW). We tried the split that the plan allows:
each port's head data held twice in the skid band, one register for the
copies of groups 0 and 3 west of the band and one for groups 1 and 2, each
loaded only for a node of its own groups. The bench passed at both sizes,
and ``obt_top``'s netlist was unchanged. On ``obt_top16`` the synthesized
top grew from 23,771 to 26,014 cells, the band from 7.6 to 11.1 um in
height, and the global route failed its gate: 824 gcell edges over their
derated capacity by 1,304 tracks. Most of the congestion report (258
gcells, 619 tracks over) lies on vertical edges at the band's west end
(x = 200 to 250 um, y = 275 to 300 um), where both
sources' registers were mixed along the whole band and the west source's
1,152 wires left it towards copies 0 and 3. A layout would first need the
two sources fenced apart in the band. We did not take it further: both
goals hold without it, and the change was reverted before any commit.

Cause 3, repeater size and clock tree
-------------------------------------

After cause 1 the 9,264 column repeaters draw 8.3 mW (1.9 mW internal) and
the whole clock tree about 3.7 mW in ``obt_top16``. A smaller repeater
saves part of its internal power and of its own input capacitance, about
1 mW at most, against the slew limit on each span. We did not take it.

Routing over the near tiles of ``obt_top16``
--------------------------------------------

``make top-m7-tracks`` counts, from the layout, the M7 tracks over each near
tile that a far tile's wire can take along the whole tile, by stretch. On
release 1.2's clock-tree database:

=========  ===========  ========  ===========  ===========  ============
near/far   stretch      nominal   straps       near pins    usable/nets
=========  ===========  ========  ===========  ===========  ============
1 / 0      ray          126       0            7            119 / 110
1 / 0      node bus     1,285     28           2            1,255 / 1,160
1 / 0      result       83        0            50           33 / 75
1 / 0      strip        131       0            0            131 / 0
5 / 4      ray          126       11           6            109 / 110
5 / 4      node bus     1,285     67           1            1,217 / 1,160
5 / 4      result       82        0            74           8 / 75
7 / 6      result       83        0            75           8 / 75
14 / 15    result       82        0            50           32 / 34
=========  ===========  ========  ===========  ===========  ============

No track is lost to a via alone: the V6 and V7 stacks sit on the single-
track gap straps. The straps are placed on column 0's M7 grid at the 114 um
column pitch, which is not a whole number of M7 pitches, so in four of the
six columns each strap takes two tracks. A near tile's own result pins take
their tracks from the pin edge, so the far tile's results fit only when
they are led over the strip beyond them, as the flow's 90% cut over the
result pins does. Every other stretch has room, with a margin of 57 to 95
tracks on the node bus, except the ray stretch of tile 5, one track short
under the intake strip's strap pair.

The detailed route itself does not converge in its own iterations on
``obt_top16``. Each row is one route from the clock-tree database, its
violations after each of the router's iterations (``scripts/route_iterations.py``
on the route log):

====================================================  =========================================
global route setting, netlist                         detailed route, violations per iteration
====================================================  =========================================
release 1.1's cuts (90% over the result pins, 30%     196,551, 11,001, closing pass 123, ECO 0
strip), ended after iteration 1, release 1.1 (run
14)
the same, release 1.2 (the layout kept)               177,418, 9,873, closing pass 116, ECO 0
the same without the end setting, release 1.2         27,715, 7,907, 7,854, 7,639, 7,622, 7,610,
                                                      7,600, 7,595, 7,588, 7,605, 7,594, 7,610
                                                      (stopped in iteration 12)
capacity as the router's own (no cut), release 1.1    30,125, 9,135, 8,330, 8,341, 8,320
                                                      (stopped)
result pins and strip closed, results through the     33,562, 14,175, 13,732, 13,752, 13,756
channels, release 1.2                                 (stopped)
no cut, ended after iteration 1, release 1.2          183,427, 8,019, closing pass 81, ECO 0
no cut, ``obt_top``, release 1.2                      23,933, 168, 91, 180, 348, 436, 366, 383,
                                                      then the same cycle (stopped at 19)
release 1.1's cut over the result pins, ``obt_top``,  22,325 (134 after its first pass), 76, 361,
release 1.2 (the layout kept)                         565, then 576 to 579 up to iteration 23,
                                                      3, 1 and 0 at iterations 24 and 25
====================================================  =========================================

The last row is the twelve-tile top's own route: it also sits at a fixed
count for twenty iterations, and the router's later passes clear it. The
sixteen-tile route without the end setting was stopped in iteration 12,
at about 200 s an iteration beside the sign-off runs, so whether the same
later passes clear its 7,600 was not seen.

In each stalled route the M7 shorts lie on a few dozen tracks, each used
twice along a whole near tile, between a far tile's result wire and a node
bus wire that has left its own pins' stretch, with free tracks beside them
in the same gcell. Over a tile M7 is the only signal layer, so a wire there
cannot jog to another track. We take that to be why the router's
iterations, which rework small windows, leave such a pair. In release
1.1's routed layout about 43% of the far tiles' bus wires run over the near
tile more than 0.2 um from their pin, and 15% more than 5 um. The count
shows room, so the capacity is not the cause. ``obt_top`` reaches zero in
its own iterations with the cut over the result pins, and cycles between
366 and 436 without it.

Release 1.2 keeps release 1.1's settings: the cut over the result pins for
both tops, and for ``obt_top16`` the strip cut, the end after the first
iteration and the routed-layout ECO. Its route leaves 9,873 violations
after the first iteration, the closing pass 116, and the ECO none. Left to
run on, the router's own iterations stall at about 7,600. We expect that a
route which converges needs each bus wire held to its pins' track over the
tile, for example tile pins on the M7 grid, which is a tile change. That
was not tried.

Sign-off from a clean clone
---------------------------

``make signoff RECORD=1 RELEASE=1`` ran on a clean clone of ``7e69018``
from 16:43 to 20:29 UTC on 2026-12-26 (226 minutes), end to end with no
step by hand, and every one of its 20 steps passed
(``runs/signoff_all_summary_run17.txt``). The release runs went in the
script's order, ``obt_top16``'s after the other two, which the machine's
47 GB held; this order had not run end to end before. The tile rebuilt byte-identical
to release 1.0's, and both tops to the layouts above:

==============================  ====================  ========================
file                            SHA-256 (first 16)    against
==============================  ====================  ========================
``obt_tile.def``                ``0dec42c2793efbdc``  release 1.0, identical
``obt_tile.gds``                ``d73a657a345db9d9``  release 1.0, identical
``obt_tile.v``                  ``653cc9d465fce0b0``  release 1.0, identical
``obt_top.def``                 ``b57b5dd959c4f5ec``  working build, identical
``obt_top.gds``                 ``803cbc8d01ec8bca``  working build, identical
``obt_top.v``                   ``f76624e10560b165``  working build, identical
``obt_top16.def``               ``61a1e137b8f6fcf3``  working build, identical
``obt_top16.gds``               ``54ebbce381070fe2``  working build, identical
``obt_top16.v``                 ``6755b07f436ced82``  working build, identical
==============================  ====================  ========================

The full hashes are in ``runs/hashes_run17.txt``.

=================================  ================  ================  ================
figure                             ``obt_tile``      ``obt_top``       ``obt_top16``
=================================  ================  ================  ================
verdict                            SIGNOFF PASS (26  SIGNOFF PASS (29  SIGNOFF PASS (29
                                   checks)           checks)           checks)
power, workload run                10.14 mW          150.4 mW          217.1 mW
setup, func, SS / TT / FF          +12.6 ps (SS)     +2.8 / +109.8 /   +22.1 / +128.5 /
                                                     +167.7 ps         +184.0 ps
hold, func and shift, SS / TT /    +16.7 ps (FF)     +27.9 / +16.4 /   +13.2 / +13.5 /
FF                                                   +10.2 ps          +9.2 ps
setup, shift, SS / TT / FF         n/a               +2108.4 /         +1990.0 /
                                                     +2356.9 /         +2284.5 /
                                                     +2482.0 ps        +2432.2 ps
static IR drop, top                n/a               1.38%             1.54%
router violations                  0                 0                 0
synthesized cells                  30,367            19,982            23,755
=================================  ================  ================  ================

Every own check of both tops passed in the same run (mutants, floorplan,
scan, flat timing, flow against sign-off, abstract and views, IR of tile
and top, SLVT share, hand-off). Then came the release runs, the tile's and
``obt_top``'s side by side and ``obt_top16``'s after them, each with its
record of 17 figures against ``runs/signoff.csv``:

=============  ==============================  ==========  ==========================
level          release run                     time        excerpt
=============  ==============================  ==========  ==========================
``obt_tile``   SIGNOFF PASS, 27 checks         1,358 s     ``signoff_release_obt_tile.txt``
``obt_top``    SIGNOFF PASS, 30 checks         2,807 s     ``signoff_release_obt_top.txt``
``obt_top16``  SIGNOFF PASS, 30 checks         2,966 s     ``signoff_release_obt_top16.txt``
=============  ==============================  ==========  ==========================

``obt_top``'s setup slack at SS fell from +21.2 to +2.8 ps. Its worst path
runs from the ``ray_tag`` port to the ray port's west clock gate, outside
the changed logic, and moved with the placement of the changed netlist.

What was not run
----------------

* The sixteen-tile route without the end setting was not run to the
  router's later passes (iteration 24 on, where ``obt_top``'s cleared).
* The trunk split was not placed with the two sources fenced apart.
* No route was run with the gap straps moved onto each column's grid.
* Cause 3 was not tried.
