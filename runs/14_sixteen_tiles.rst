Sixteen tiles: the derivative ``obt_top16``
===========================================

The derivative is the block that the requirements plan first: sixteen tiles,
two node tests per cycle and a notch of about a quarter of the box. It uses
the signed-off tile unchanged and a top of its own, ``obt_top16``, beside
release 1.0. The runs below took it from the first synthesis to a routed
layout. Placed and global-route slack is the layout flow's own at SS, with
the derates, the 30 ps setup uncertainty and the scan flops in; placed slack
is with ideal clocks.

Synthesis and names
-------------------

``obt_top16`` is a wrapper of ``obt_top`` with ``TILES`` = 16 and the same
ports, so the macro carries its own name in every view. Synthesis keeps the
wrapper's instance, and every name gains the prefix ``u_top.``. The flow's
name queries take an optional prefix, and the flow log lists the four
dispatch fences and the ray-bus fence (finding D5). The first synthesis gave
23,883 cells by the synthesis report (23,867 by sign-off's count) and 9,943 registers. obt_top's netlist, synthesized with the
new file in the RTL list, is byte-identical to release 1.0's.

Floorplan and spine
-------------------

The outline is the plan's: six south columns of two tiles, two west columns
of two, mirrored, the intake strip and the notch over the four eastern
columns. The probe's global route judged each step
(``flow/top/probe.tcl``, ``congestion_by_region.tsv``):

================================================  =========  ===================  ======================
run                                               placed     spine overflow,      over the tiles
                                                  WNS ps     H / V tracks
================================================  =========  ===================  ======================
88 um spine, skid band 60 um, copy 2 south        -26.4      14,819 / 7,258       about 1,000 a layer
                                                                                  over columns 2 and 3
104 um spine, skid band 100 um, ray port centre   -156.2     14,792 / 4,094       under 60 a column
copy 2 at the spine's north edge, 104 um          -104.4     123 / 1,040          under 10 a column
copy 2 north, 88 um                               -267.4     3,478 / 2,188        113 on west column 1
================================================  =========  ===================  ======================

The overflow sat between the second and fourth south columns, at the
spine's south edge. That is where the second copy (group 1) joins its far
column, and where the trunk to the third copy (group 2), fenced at the same
edge, also ran. A taller spine alone did not move it. With the third copy at
the spine's north edge, beside the skid registers, its trunk runs along the
north rows, and the overflow went from about 14,800 horizontal tracks to
123. At 88 um the same placement still overflowed by about 3,500 tracks in
the same place, so the spine stays at 104 um. The box is 674.0 x 491.7 um
(331,399 um2) and the notch 432 x 193.9 um, 25.3% of it. The second row's
ray port fence (all of ``u_ray_port`` in the centre band) was tried and
taken back: its ``ray_valid`` input then missed by 156 ps. Only the
ray bus register and the configuration stay in the centre band.

Trunk and merge (findings D3 and D4)
------------------------------------

The skid data registers of both node ports are fenced in a band along the
notch's south edge, from the west arm to the third copy (230 um). Their
tag, tile and slot registers stay free. The probe's trunk report
(``flow/top/trunk_report.tcl``) gives the paths of D3 and D4, and
``make top-trunk`` the same paths on the routed layout at SS from the final
extraction:

========================================  ==============  ==============  ==============
path, slack at SS                         placed, skid    placed, skid    routed, skid
                                          registers free  band (final)    band (final)
========================================  ==============  ==============  ==============
node1 bit 575 to copy 0                   +204.9 ps       +303.4 ps       +173.5 ps
node0 bit 575 to copy 2                   +279.0 ps       +399.6 ps       +277.2 ps
worst trunk bit 575, any port and copy    +204.9 ps       +296.9 ps       +141.5 ps
clock-gate enables, worst of 8            -53.0 ps        -74.3 ps        +42.2 ps
``u_merge1`` level 3                      +188.4 ps       +181.7 ps       +85.7 ps
``u_merge1`` level 2, worst node          +132.2 ps       +158.6 ps       +166.2 ps
========================================  ==============  ==============  ==============

The placed figures have ideal clocks, where a clock gate is clocked with
the registers. The enables of the third copy come from the ray port's tag
match and the dispatch's busy bits, about 500 um away, and they missed at
placement in both runs. The clock tree and repair closed them: on the
routed layout every enable meets by 42 ps or more. The trunk data paths
met by 140 ps or more in every run, so the trunk keeps its single stage
and the latency stays 33 cycles. The ``res1`` merge meets by 86 ps, so the
level-3 grant needs no register either.

Timing to global route
----------------------

Each row changed one thing, read off the paths of the row before it:

=====================================================  =======  ======  ============
change                                                 GRT WNS  hold    short edges
=====================================================  =======  ======  ============
skid band 100 um, clock tree and global route          -110.2   -31.5   89
skid band 230 um, all skid registers in it             -59.5    -62.6   0
clock sinks clustered within 25 um                     -103.3   -16.0   0
port buffers real buffers, not delay cells             -117.9   +3.5    not read
delay cells barred                                     -72.1    -42.5   0
skid band data registers only, scan shares anchored    -27.9    +9.3    0
=====================================================  =======  ======  ============

* The node1 pins' run to a 100 um band reached about 430 um, and hold
  repair had put delay cells on it: two ``HB3xp67`` took 194 ps at SS on one
  path. The 230 um band halves the run.
* In the wide band, leaves of up to 35 clock sinks ran along it. One leaf
  took 130 ps at FF on its wire, so the band's registers were clocked 183 ps
  behind the inputs' reference register at FF and 78 ps at SS, and the
  node1 inputs missed hold by 57 ps. Sink clusters of 25 um at most
  (``-sink_clustering_max_diameter``) brought hold to -16 ps.
* The flow's own port buffers were ``HB1xp67`` delay cells (103 ps at SS on
  one node1 port); ``PORT_DELAY_CELLS = swap`` makes them ``BUFx4f``.
* Repair used ``HB1xp67`` as a buffer on long wires: one drove 14 fF in
  233 ps on the trunk to the third copy. The delay cells are barred at
  sixteen tiles, and hold repair pads with buffers.
* With the skids' tag registers in the band, the ray port's tag match to
  the dispatch's take registers ran through them and missed by 209 ps at
  placement, so only the data registers are fenced.
* Equal scan shares taken one chain after another left one tile chain's
  last flop about 400 um from its tile, and the tile's ``scan_in`` missed by
  427 ps in function mode, where the tile's view times its scan inputs.
  Each chain now takes the flop nearest its pin first, every other flop goes
  to the nearest chain with room, and each chain is walked back from its
  pin to the nearest flop left (finding D1).

The last row is the layout kept: -27.9 ps at global route (3.1% of the
period), hold +9.3 ps, no gcell edge short of tracks.

Detailed routing
----------------

The first detailed routes stayed at about 10,400 shorts on M7 from their
second iteration on: each a track used twice along a whole near tile, by a
far tile's output and a bus wire, at the tiles' east ends. Cutting M7 over
the free strip beyond the result pins by 30% for the global route
(``TOP_STRIP_ADJUSTMENT``) left 8,900. Ended after its first iteration
(``DETAILED_ROUTE_END_ITERATION = 1``), the router's closing pass took
11,001 violations to 123, and the routed-layout ECO's incremental routes to
0. The loads over a near tile are the same as in release 1.0's layout
(about 117 wires in the east strip of the worst column, against 118 there),
so we did not find why the later iterations stall here and not there.

The ECO stage (``tools/top_eco.tcl``) read:

=========================  ===========  ==========
step                       setup, SS    hold, FF
=========================  ===========  ==========
before the ECO             -17.5 ps     +5.7 ps
after the timing round     +19.4 ps     +10.2 ps
=========================  ===========  ==========

Its slew rounds let go 1,072 pins over 300 ps in the first round and left
7 over 300 ps (6% under the 320 ps limit, or the same share of a tile pin's
own limit) after the last.
