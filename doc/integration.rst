Parinacota-OBT integration
==========================

``obt_top`` is an L-shaped hard macro in ASAP7 that tests BVH nodes against
rays at 1.125 GHz (889 ps). It holds twelve hardened tiles around a spine of
top logic, and it leaves a notch at its northeast corner for the chip's
node cache, which feeds both node ports from that notch. The ports'
behaviour is defined in the interface note (*Parinacota-OBT interface*).

``make handoff`` writes the GDS, abstract, Liberty views (SS, TT, FF),
netlist, SPEF and constraints of both levels. The SPEF is the final
extraction of each level, made as the sign-off extracts it. The figures
below name the run record that they come from. Runs 07 and 09 describe the
same layout, and runs 12 and 13 the same layouts as each other.

Outline
-------

The block's origin is its lower left corner. The die is the L with the
corners (0, 0), (446.04, 0), (446.04, 281.61), (242.028, 281.61),
(242.028, 475.47) and (0, 475.47) um.

=====================  ===============================================
region                 size
=====================  ===============================================
bounding box           446.04 x 475.47 um (212,079 um2)
block (the L)          172,529 um2
notch (cache's room)   (242.028, 281.61) to (446.04, 475.47),
                       204.012 x 193.86 um (39,550 um2)
=====================  ===============================================

The block has no cells, wires or pins in the notch. Its pins on the notch
edges end 0.1 um inside the die. The block's signals use M1 to M7, and M8
and M9 carry its supply.

The abstract gives the L as an ``OVERLAP`` polygon, and its obstructions
and pins are cut to the L, so the notch is free on every layer. The ASAP7
technology LEF declares no ``OVERLAP`` layer, so a reader that drops the
polygon sees the SIZE box, with the notch still free of obstructions.
``make lef-check`` checks the outline, the notch, the pin edges and bit
order and the supply pins of the abstract against the floorplan.

Pins
----

Every bus runs in bit order away from the notch's inner corner, or
northwards on the west edge. Pins are 0.4 um deep, on M4 (0.024 um wide),
M5 (0.024 um) or M6 (0.032 um). Positions are pin centres along the edge,
from the abstract of run 07's layout, checked against the pin plan in
run 09 and again on run 12's abstract (``make lef-check``, 16 of 16).

Notch west edge, x = 241.53 to 241.93 um, M4, northwards:

==========================  ====================  =============
ports                       y (um)                pitch
==========================  ====================  =============
``clk``                     282.108
``node0_valid``             282.780
``node0_ready``             283.116
``node0_tag[0]`` to [6]     283.452 to 285.420    0.328 um
``node0_data[0]`` to [575]  285.756 to 475.308    0.330 um
==========================  ====================  =============

Notch south edge, y = 281.11 to 281.51 um, M5, eastwards:

==========================  ====================  =============
ports                       x (um)                pitch
==========================  ====================  =============
``node1_valid``             243.180
``node1_ready``             243.564
``node1_tag[0]`` to [6]     243.900 to 245.964    0.344 um
``node1_data[0]`` to [575]  246.348 to 445.884    0.347 um
==========================  ====================  =============

West edge, x = 0 to 0.4 um, M4 and M6 in turn, northwards within the spine
(y = 193.6 to 281.61 um):

================================================  ====================
ports                                             y (um)
================================================  ====================
``ray_valid``, ``ray_ready``, ``ray_config``      194.172 to 194.556
``ray_tag[0]`` to [6]                             194.768 to 195.856
``ray_data[0]`` to [255]                          195.996 to 242.448
``rst_n``, ``scan_en``                            242.604, 242.768
``scan_in[0]`` to [31]                            242.988 to 248.592
``scan_out[0]`` to [31]                           248.796 to 254.416
``res0_valid``, ``res0_ready``                    254.604, 254.800
``res0_tag``, ``res0_hit``, ``res0_order``,       254.988 to 267.708
``res0_dist``, each from bit 0
``res1_valid``, ``res1_ready``                    267.920, 268.092
``res1_tag``, ``res1_hit``, ``res1_order``,       268.304 to 281.040
``res1_dist``, each from bit 0
================================================  ====================

``res0_tag[6]`` and ``res1_tag[6]`` are constant (the result port's own
tile group) and have no timing arc.

Clock
-----

``clk`` is the only clock: 889 ps in function mode and 5 ns in scan shift,
with 30 ps of setup and 8 ps of hold uncertainty and cell and net derates of
0.95 (early) and 1.05 (late). Its tree reaches the tiles and the top's
registers from the pin at the notch's inner corner. The views state the
tree from the pin. The top's sign-off of run 12 read:

=====  ==========================  ===============================
view   mean arrival of budgets     port registers, worst from mean
=====  ==========================  ===============================
SS     482.8 ps                    13.5 ps
TT     356.3 ps                    9.8 ps
FF     285.2 ps                    10.0 ps
=====  ==========================  ===============================

The worst slew at a register's clock pin is 39.7 ps at TT. The port budgets
count from the mean clock arrival at the top's rising-edge registers, taken
from the clock edge at the input of the driving cell that the constraints
put before ``clk``. Input budgets name the register nearest that mean
(``at_mean_arrival`` in the constraints). Output budgets are given as a
number from the mean (``mean_clock_arrival``) wherever one corner is timed,
because timers read an output budget's reference register at different ends
of its clock window (run 13). So the hand-off's constraints as timed, which
come from the SS sessions, hold the SS numbers; to time another corner,
read the committed constraints with ``SIGNOFF_CORNER`` set to it. The tiles' registers, inside their
views, are not in that mean; flat timing of the whole block puts its mean
11.2 ps (SS) and 2.0 ps (FF) earlier (run 12).

Port budgets
------------

An input budget is the latest arrival at the pin, after the mean clock
arrival, that the block still meets, and its minimum of 0 asks the data to
hold until that arrival. An output budget is the part of the cycle kept for
the receiver: the output settles at least that long before the next mean
arrival, and it does not change before the mean arrival of its own edge. The constraints drive every input with
``BUFx4_ASAP7_75t_L`` and load the node ports with 5 fF and the others with
10 fF.

========================================================  ===  =========  =========  =========
ports                                                     dir  func max   func min   shift
========================================================  ===  =========  =========  =========
``node*_valid``, ``node*_tag``, ``node*_data``            in   320 ps     0          2.0 ns
``node*_ready``                                           out  320 ps     0          2.0 ns
``ray_valid``, ``ray_config``, ``ray_tag``, ``ray_data``  in   445 ps     0          2.0 ns
``ray_ready``                                             out  400 ps     0          2.0 ns
``res0_ready``, ``res1_ready``                            in   445 ps     0          2.0 ns
``res0_*``, ``res1_*`` outputs                            out  400 ps     0          2.0 ns
``rst_n``                                                 in   445 ps     0          2.0 ns
``scan_in``                                               in   held at 0  held at 0  2.0 ns
``scan_out``                                              out  not timed  not timed  2.0 ns
``scan_en``                                               in   held at 0  held at 0  held at 1
========================================================  ===  =========  =========  =========

The minimum of 0 counts from the top's own mean clock arrival, which is
what the views and the top's sign-off use. The block's mean over all its
registers, the tiles' included, is earlier (31 ps at SS and 19 ps at FF on
run 10's layout), so the layout repairs hold on every input against -30 ps
from the top's mean (*Parinacota-OBT specification*, section Input hold
margin). An input that holds until the block's own mean therefore meets
hold as well.

Power
-----

``VDD`` and ``VSS`` are the M9 straps, 4.0 um wide at a 40 um pitch, with
``VDD`` centred on x = 30 + 40k um and ``VSS`` on x = 10 + 40k um. West of
the notch they run the full height, east of it up to y = 280.61 um. A few
shorter straps of each net lie over the channels between tiles. The supply
is 0.7 V nominal (0.63 V at SS, 0.77 V at FF).

Each block's power is that of the bench's ``workload`` run at TT and
0.7 V, with the final extraction (sign-off's ``power`` check, run 17). The
current is the mean over that run, the power divided by the supply:

===============  ============================  ===========  ============
block            workload                      power        current
===============  ============================  ===========  ============
``obt_tile``     one tile of the block's run   10.1 mW      14.5 mA
``obt_top``      1.5 node tests a cycle        150.4 mW     215 mA
``obt_top16``    2 node tests a cycle          217.1 mW     310 mA
===============  ============================  ===========  ============

Of ``obt_top``'s figure 28.7 mW is in the top and 121.7 mW in its twelve
tiles, and of ``obt_top16``'s 54.9 mW and 162.2 mW. Release 1.1 drew 192.1
and 288.4 mW (11.4 mW a tile), because every dispatch copy loaded on each
node of its port.
The figures leave out glitches, since the activity comes from a run without
cell delays, and count each tile at its own sign-off power.

The block's IR analysis feeds each net from bumps at a 40 um pitch on its
M9 straps, ``VDD`` at (30 + 40i, 30 + 40j) um and ``VSS`` at
(10 + 40i, 10 + 40j) um, each bump a 4 um square pad as wide as its strap,
107 a net. The chip should place its bumps on this grid or a denser one.

The 3% rail limit covers the drop from the bumps to the cells. The block
shares it out as 1% inside a tile and 2% in the top's grid (``ir-check`` and
the top's sign-off limits), so it takes the whole limit and leaves no share
to the chip's side of the bumps. The block meets its shares (run 17):

======================================  =========  ==========================
drop                                    limit      measured
======================================  =========  ==========================
top, bumps at 40 um                     2%         0.83% VDD, 1.38% VSS
tile, fed at the top's via stacks       1%         0.47%
tile and top together                   3%         0.93 to 1.23% (all tiles)
======================================  =========  ==========================

Reset and first access
----------------------

``rst_n`` is synchronous and active low, with a budget of 445 ps. It must
be held low for at least 4 rising edges. It is registered at the west edge
and reaches the tiles through a second register stage. With E the first
edge that samples it low and R the first that samples it high again:

* every ready and valid output is low from the cycle after E until R + 2
* the first transfer on any port can happen at edge R + 3
* every ray slot holds an unknown ray, so each slot is loaded on the ray
  port before the first node that names it
* the configuration is at its reset values (below), so no packet is needed
  for the defaults

Configuration packets
---------------------

A packet is a transfer on the ray port with ``ray_config`` high. Its tag is
ignored. Both node ready outputs and ``ray_ready`` drop in the next cycle
and rise again once the packet is applied (interface note, Configuration
packet), two cycles later on an idle block.

=========  ==============================================  ============
bits       field                                           reset value
=========  ==============================================  ============
31:0       miss distance, FP32, returned when no child     0x7F800000
           is hit
32         closed interval (1: entry equal to exit hits)   1
33         sort enable (0: identity order)                 1
255:34     ignored
=========  ==============================================  ============

Scan
----

``scan_en`` high selects the scan path of every flop and opens every clock
gate. Shift is timed at a 5 ns clock. ``scan_en`` must be low in function
mode. There are 32 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Every flop passes its inverted output on, so a chain of odd length returns
the pattern inverted.

============  ==============================================  ===========
chains        path                                            flops
============  ==============================================  ===========
2k, 2k + 1    64 top flops, then tile k's chain 0 or 1        4,110 and
                                                              4,111
24 to 30      one of eight groups of the other top flops         845
31            one of eight groups of the other top flops         844
============  ==============================================  ===========

The chain structure is described in *Top level floorplan and placement*,
section Scan. The scan flush of run 12 shifted all 32 chains.

Timing views
------------

=====  ================  ==================  ===========================
view   conditions        file                use
=====  ================  ==================  ===========================
SS     0.63 V, 100 C     ``obt_top_SS.lib``  setup
TT     0.70 V, 25 C      ``obt_top_TT.lib``  typical figures
FF     0.77 V, 0 C       ``obt_top_FF.lib``  hold
=====  ================  ==================  ===========================

Each corner also has a view of scan shift (``obt_top_shift_SS.lib`` and
the others), written in a session of its own from the constraints in shift
mode. ``obt_top16``'s views are the same files under its own name.

The views' setup and hold arcs include the block's derates, and their clock
to output arcs do not. A chip timer must put the same 0.95 and 1.05
cell-delay derates on the block as on any cell, and no check derate on it.
The views are written from the final extraction's parasitics, as the
sign-off extracts them. Timed that way, every sampled arc, ``scan_out``
included, agrees with flat timing of the signed-off layout within 4.2 ps
(run 13, ``make view-check``). Written from the layout tool's own
parasitics (run 12) they differed by up to 8.9 ps on the function ports and
19.8 ps on ``scan_out[0]``.

The sixteen-tile block ``obt_top16``
------------------------------------

``obt_top16`` is the same block with sixteen tiles. Its ports, modes, clock,
port budgets, reset, packets and latency are those of ``obt_top`` above, and
it sustains two node tests per cycle. Its views carry its own name, so both
blocks can stand in one library. ``make handoff16`` writes its GDS, abstract,
Liberty views (SS, TT, FF, each in func and in shift), netlists with and
without supply pins, SPEF of the final extraction and constraints by mode
into ``build/handoff16/obt_top16``; its tile is the one in
``build/handoff/obt_tile``.

The die is the L with the corners (0, 0), (674.028, 0), (674.028, 297.81),
(242.028, 297.81), (242.028, 491.67) and (0, 491.67) um.

=====================  ===============================================
region                 size
=====================  ===============================================
bounding box           674.028 x 491.67 um (331,399 um2)
block (the L)          247,652 um2
notch (cache's room)   (242.028, 297.81) to (674.028, 491.67),
                       432.0 x 193.86 um (83,748 um2, 25.3%)
=====================  ===============================================

The pins keep obt_top's edges, layers and order. Positions are pin centres:

================================================  ==================  ==========================
ports                                             edge                position (um)
================================================  ==================  ==========================
``clk``                                           notch west, M4      y = 298.332
``node0_valid``, ``node0_ready``, ``node0_tag``   notch west, M4      y = 298.956 to 301.596
``node0_data[0]`` to [575]                        notch west, M4      y = 301.932 to 491.484
``node1_valid``, ``node1_ready``, ``node1_tag``   notch south, M5     x = 243.420 to 249.276
``node1_data[0]`` to [575]                        notch south, M5     x = 250.044 to 673.644
``ray_*``                                         west, M4 and M6     y = 194.220 to 251.408
``rst_n``, ``scan_en``, ``scan_*``                 west, M4 and M6     y = 251.628 to 265.680
``res0_*``                                        west, M4 and M6     y = 265.884 to 281.436
``res1_*``                                        west, M4 and M6     y = 281.680 to 297.232
================================================  ==================  ==========================

The notch edges' pins sit 0.1 um inside the die (x = 241.53 to 241.93 um on
the west edge, y = 297.31 to 297.71 um on the south edge). ``VDD`` and
``VSS`` are M9 straps at obt_top's pitch and offsets; east of the notch's
west edge they end at y = 296.81 um. The IR analysis feeds ``VDD`` at 149
bumps and ``VSS`` at 166 on the same 40 um grid. The scan chains each run
through 310 or 311 top flops and then one tile chain, 4,356 to 4,358 flops
a chain.

Its sign-off (run 15) reads the clock's mean arrival, from which the port
budgets count, at 516.6 ps (SS), 389.1 ps (TT) and 316.6 ps (FF), with the
port registers within 26.4 ps of it and a worst clock slew at a register of
33.8 ps. The tiles' clock pins are driven about 180 ps before the top's
registers, as in ``obt_top``. The block draws 217.1 mW in the workload run
(run 17), 162.2 mW of it in the tiles, and its shares of the rail budget
are met:

======================================  =========  ==========================
drop                                    limit      measured
======================================  =========  ==========================
top, bumps at 40 um                     2%         1.54% VDD, 0.86% VSS
tile, fed at the top's via stacks       1%         0.47%
tile and top together                   3%         0.88 to 1.23% (all tiles)
======================================  =========  ==========================

Known limits and open items
---------------------------

All three levels of release 1.2 pass sign-off and their release runs from a
clean clone of its commit (run 17). What stays open or limited:

* DRC of release 1.2's tops ran on the sign-off's own draw, 432 of
  ``obt_top``'s 2,160 windows and 680 of ``obt_top16``'s 3,400, and found no
  marker. Release 1.1's layouts had two further draws each. Neither whole
  die was checked.
* The TT views were not compared with flat timing.
* ``obt_top16``'s detailed route is ended after its first iteration. Left to
  run on, the router's own iterations stall at about 7,600 violations on M7
  over the near tiles, although the track count shows room (run 17).
* The tile's views, against which the top is laid out, are written from
  the layout tool's own parasitics, which read about 11% more wire
  capacitance than the final extraction; they err on the slow side. The
  tile's SPEF in the hand-off is the final extraction.
* Flat timing counts the tiles' registers into the block's mean clock
  arrival, 11.2 ps before the top's at SS; the input hold margin of 30 ps
  covers that (section Port budgets).
