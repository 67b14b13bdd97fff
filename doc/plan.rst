Parinacota-OBT specification
============================

Parinacota-OBT tests one oriented BVH node against one ray. The node carries
an FP32 origin, a rotation of nine signed 8-bit entries scaled by 2^-7, three
power-of-two axis scales and eight child boxes given as 8-bit grid offsets in
the node frame. The block returns which children the ray hits, the hit
children sorted by entry distance, and the nearest entry distance. It is built
as ``TILES`` identical hardened tiles (``obt_tile``, 12 by default) under one
top level (``obt_top``) in ASAP7, clocked at 1.125 GHz (889 ps).

The ports, handshakes and ordering rules are in the interface note
(*Parinacota-OBT interface*). This document defines the arithmetic, the
pipeline, the floorplan and the clocking. The reference model
(``tb/obt_model_pkg.sv``) implements the arithmetic section bit for bit.

Data formats
------------

Node (576 bits)
~~~~~~~~~~~~~~~

============  ===========================================================
bits          field
============  ===========================================================
95:0          origin x, y, z, FP32 (x in 31:0)
167:96        rotation r00 .. r22, row major, signed 8-bit, value r/128;
              entry r(i,j) is at bit 96 + 8(3i + j)
191:168       axis scale exponents s_x, s_y, s_z, signed 8-bit (x in 175:168)
575:192       children 0 .. 7, 48 bits each, child c at bit 192 + 48c
============  ===========================================================

A child holds six unsigned 8-bit grid offsets, low to high bit: lo x, lo y,
lo z, hi x, hi y, hi z. Plane ``a`` of child ``c`` lies at
``P_lo = lo(c,a) * 2^s_a`` and ``P_hi = hi(c,a) * 2^s_a`` in the node frame.
Both values are exact.

Ray (256 bits)
~~~~~~~~~~~~~~

========  ===============================================
bits      field
========  ===============================================
95:0      origin x, y, z, FP32
191:96    direction x, y, z, FP32
223:192   t_min, FP32
255:224   t_max, FP32
========  ===============================================

Working formats
~~~~~~~~~~~~~~~

The datapath uses three internal formats. Each value is zero or
``(-1)^sign * m * 2^e`` with the significand ``m`` normalized to its width and
an integer exponent ``e``. The exponent fields are wide enough that no step can
overflow or underflow for any finite FP32 input, so no internal step
saturates.

======  ==========================  ==================  ==================
name    use                         significand m       exponent e
======  ==========================  ==================  ==================
W16     rotation inputs and         2^15 <= m < 2^16    10-bit signed
        outputs, plane numerators
R12     reciprocals                 2^11 <= m < 2^12    10-bit signed
D24     slab distances              2^23 <= m < 2^24    11-bit signed,
                                                        and +inf, -inf
======  ==========================  ==================  ==================

A zero in W16, R12 or D24 has no sign. Bounds: a W16 value from FP32 lies in
2^-164 .. 2^113, a rotated value in 2^-171 .. 2^115, a reciprocal in
2^-132 .. 2^172 and a slab distance in 2^-333 .. 2^310, all inside the fields.

Rounding operators used below, applied to the exact real result:

========  ===========================================================
RNE16     nearest W16 value, ties to even significand
RZ16      W16, toward zero (down in magnitude)
RA16      W16, away from zero (up in magnitude)
RZ12      R12, toward zero
RA12      R12, away from zero
RD24      D24, toward minus infinity
RU24      D24, toward plus infinity
RD32      FP32 with subnormals, toward minus infinity; a finite value
          above the largest finite FP32 gives 0x7F7FFFFF, one below its
          negative gives 0xFF800000 (minus infinity); an infinity gives
          itself; zero gives +0
========  ===========================================================

Arithmetic
----------

The steps below define the result for one node and one ray. ``a`` runs over
the axes x, y, z.

Validity
~~~~~~~~

The pair is invalid, and every child misses, when any ray origin, ray
direction or node origin component is infinite or NaN, when t_min or t_max is
NaN, or when an origin difference (below) overflows to infinity. t_min and
t_max may be infinite. An invalid pair returns hit mask 0, the identity order
and the configured miss distance.

Subtract
~~~~~~~~

``diff_a = ray.origin_a - node.origin_a`` in IEEE 754 binary32 with round to
nearest even, subnormal inputs and outputs included. An exact zero difference
is +0.

Rotate
~~~~~~

The FP32 difference and the FP32 direction are first rounded to W16:
``v_a = RNE16(diff_a)`` and ``u_a = RNE16(ray.dir_a)``. A subnormal FP32 value
is its exact value ``f * 2^-149``. Then, for each row i,

    o'_i = RNE16( sum_j r(i,j)/128 * v_j )

    d'_i = RNE16( sum_j r(i,j)/128 * u_j )

Each product is exact (int8 by a 16-bit significand), the three-term sum is
exact, and the sum is rounded once. An exact zero sum is zero. The rotation is
therefore a round-to-nearest step and is not conservative. From the rotated
ray onward every rounding widens the slab interval, so no hit of the rotated
ray against the box is missed.

Two known-answer cases fix the order of rounding (design review R8):

* A difference ``v_x = 1 + 2^-16 + 2^-20`` rounds to ``1 + 2^-15`` before the
  product. With ``r(0,0) = 3`` and the other entries of row 0 zero,
  ``o'_x = 2^-6 * (1.5 + 2^-14)`` (a tie, taken to even), where rounding the
  exact product of the unrounded input would give ``2^-6 * (1.5 + 2^-15)``.
* ``R = -I`` (diagonal entries -128) and a direction component
  ``-(1 + 2^-18)``: ``u = -1`` and ``d' = +1`` exactly.

Reciprocal
~~~~~~~~~~

For each axis with ``d'_a != 0``:

    inv_lo_a = RZ12(1 / d'_a)        inv_hi_a = RA12(1 / d'_a)

Both carry the sign of ``d'_a``. They are equal when ``|d'_a|`` is a power of
two. An axis with ``d'_a = 0`` is parallel and has no reciprocal.

Slab test
~~~~~~~~~

For an axis that is not parallel, the near plane is ``P_lo`` when ``d'_a > 0``
and ``P_hi`` when ``d'_a < 0``, and the far plane is the other one. With
``n_near = P_near - o'_a`` and ``n_far = P_far - o'_a`` (exact differences),
the entry and exit distances are

============  ==============================  ==============================
distance      quotient n/d' >= 0              quotient n/d' < 0
============  ==============================  ==============================
entry_a       RD24(RZ16(n_near) * inv_lo_a)   RD24(RA16(n_near) * inv_hi_a)
exit_a        RU24(RA16(n_far) * inv_hi_a)    RU24(RZ16(n_far) * inv_lo_a)
============  ==============================  ==============================

The quotient's sign is the sign of ``n`` times the sign of ``d'``; ``n = 0``
gives a distance of exactly zero. Each column rounds both factors and the
product in the direction that moves the entry down and the exit up.

A parallel axis gives entry -inf and exit +inf when
``P_lo <= o'_a <= P_hi``, and entry +inf and exit -inf otherwise.

The child's interval is

    t_enter = max(t_min, entry_x, entry_y, entry_z)

    t_exit  = min(t_max, exit_x, exit_y, exit_z)

compared exactly over the extended reals, with t_min and t_max taken at their
exact FP32 values (-0 as 0). A child is empty when ``lo(c,a) > hi(c,a)`` on
any axis. A child hits when the pair is valid, the child is not empty and
``t_enter <= t_exit`` (closed interval, the default) or ``t_enter < t_exit``
(open interval). A ray with t_min above t_max therefore hits nothing.

Result
~~~~~~

Each child's entry distance is converted once, ``e_c = RD32(t_enter)``, so
that ``e_c >= t_min`` whenever the child hits.

* ``res_hit[c]`` is 1 when child c hits.
* ``res_dist`` is the least ``e_c`` over the hit children, in both sort
  modes. With no hit it is the configured miss distance, returned bit for bit.
* ``res_order`` holds eight 3-bit child numbers, position k in bits
  3k+2:3k. With sorting enabled, the hit children come first by ascending
  ``e_c`` (compared as numbers; equal values go to the lower child), followed
  by the missed children in ascending child number. With sorting disabled,
  and for every result with no hit, the order is the identity (child k at
  position k, ``24'o76543210``).

Pipeline
--------

Tile
~~~~

Each tile holds six rays in flops and a node buffer with one 576-bit entry for
each ray slot. The top writes an entry when it asserts the tile's ``take0`` or
``take1`` with the slot on the node bus, and only when the slot's entry is
free. Waiting entries start in arrival order. The front end (subtract, rotate,
reciprocal) runs once per node and overlaps the slab tests of the node
before it, so a tile finishes one node every 8 cycles.

=================  ======  ===============================================
stage              cycles  work
=================  ======  ===============================================
take               0       start queue entry registered beside the buffer,
                           at the edge that writes the node buffer
intake             1       entry select, node buffer and ray slot read
front end          11      subtract, rotate, reciprocal (below)
slab, child 0      4       planes, numerators, products, interval, hit
children 1 to 7    7       one child per cycle
sort and result    2       insertion of child 7, sorter result
result register    1       the tile's own output register
total              26      node buffer write to ``res_valid`` at the pin
=================  ======  ===============================================

The cycles are counted from the edge that writes the node buffer, which the
top's table counts as its node bus step. The take register is written at that
same edge, so it adds no cycle. The tile unit bench checks the 26 cycles.

The front end shares one FP32 subtractor and one pipelined rotation row unit
across the three axes, because a tile needs a new front end only every 8
cycles. The subtractor takes x, y and z in cycles 0 to 2 of a node. The row
unit takes the three direction rows in cycles 1 to 3 and the three origin
rows in cycles 5 to 7, and each of the three reciprocal units starts as its
rotated direction arrives. ``done`` follows 11 cycles after the start. The
shared schedule halves the front end (17,473 to 8,608 cells in synthesis)
for 3 cycles of latency. The tile's intake registers hold the node and ray
operands from one start to the next.

The slab stage keeps its own copy of the rotated origin, the direction signs
and the reciprocals, loaded when child 0 enters, so the front end can start
the next node while children 5 to 7 are still being tested. The entry stays
allocated until the node's result is written into the tile's result queue,
and ``slot_done`` then frees it in the top. A node starts only when its
result has a reserved place in that queue, so backpressure on the result
port stops the tile without loss.

Top
~~~

================================================  ======
step                                              cycles
================================================  ======
port to skid entry                                1
skid head to dispatch register (node bus driver)  1
node bus to tile node buffer                      1
tile, node buffer to result pin                   26
merge levels                                      3
output stage                                      1
total                                             33
================================================  ======

The steps are the register edges of a node accepted at edge N, from the skid
entry written at N to the output stage loaded at N+32. The consumer first
samples the result at edge N+33, so the latency is 33 cycles, the figure of
the bench's latency run.

The limit is 38 cycles. A ray's loop of latency plus the 12-cycle traversal
step (45 cycles) must stay within a tile's work for its six rays (48 cycles),
so the latency must not grow beyond 36 cycles without costing throughput.
The three cycles left are kept for timing fixes.

Sliced registers
----------------

The rotated origin and direction (front end and slab copy) and the six
plane-test distances are placed as bit-aligned columns by the floorplan
script, which finds them by name.

==================================  ===========================================
register                            content
==================================  ===========================================
``slice_rot_origin_{x,y,z}_q``      rotated origin, W16, front end
``slice_rot_dir_{x,y,z}_q``         rotated direction, W16, front end
``slice_slab_origin_{x,y,z}_q``     slab copy of the rotated origin
``slice_slab_inv_lo_{x,y,z}_q``     slab copy of the reciprocals rounded down
``slice_slab_inv_hi_{x,y,z}_q``     slab copy of the reciprocals rounded up
``slice_slab_dir_q``                slab copy of the direction signs and zeros
``slice_entry_{x,y,z}_q``           entry distance per axis, current child
``slice_exit_{x,y,z}_q``            exit distance per axis, current child
==================================  ===========================================

Size and tile count
-------------------

The first synthesis at 889 ps gave 30,715 cells for a tile (8,093 registers,
4,890 um2) and about 19,900 for the top, including one node-bus register copy
for each group of four tiles. Sixteen tiles would make about 511,000 cells
and twelve about 388,000, so twelve come nearer the planned 431,000 and
``TILES`` is 12. The block then sustains 1.5 node tests per cycle. A tile
would have to come under about 29,500 cells for sixteen to be nearer.

Floorplan
---------

Tile
~~~~

The tile outline follows from its synthesized area with scan flops at 60%
starting utilization. The width is held at 104 um so that the 1,345 pins fit
on the north edge at the M7 pitch, node bus bit i of port 0 beside bit i of
port 1. After every 80 bus pins the next stands ten M7 tracks on, and the
top runs a VDD and a VSS strap in each of these 14 gaps, so the top's via
stacks reach the tile's stripes every 5.7 um along the bus, under the far
tile's bus wires too. The pins start half a micron from the west corner and
leave about 8 um free at the east end, over which the far tile's result
wires pass the near tile. The height comes out at about 90 um. The tile's
signals use M1 to M6. Its power grid has M1 rails, M5 straps and M6
stripes, and the M6 stripes are its supply pins along their whole length.

The sliced registers stand in 22 columns between the node buffer and the
sorter, in data-flow order (front end, slab copy, plane-test registers), bit
i of a word on row i. They are placed at their final scan-flop size, fixed
and marked dont_touch before placement, so that repair, the clock tree and the
routed-layout ECO can neither move nor resize them.

Top
~~~

=====================  ==================================================
region                 placement
=====================  ==================================================
bounding box           446 x 475 um
notch                  northeast, 204 x 194 um, about a fifth of the box
south arm              tiles 0 to 7, four columns of two, pins north
spine                  88 um high over the full width, top logic and bus
west arm               tiles 8 to 11, two columns of two, mirrored (MX)
intake strip           between the west arm and the notch, node0 skid
channels               10 um between tiles, no cells
=====================  ==================================================

Node0 pins are on the notch's west edge and node1 pins on its south edge, in
bit order. Ray, result, reset and scan pins are on the west edge within the
spine's height, and ``clk`` is at the notch's inner corner. Top signals use up
to M7, and M8 and M9 carry power.

The spine is sized by tracks. Its horizontal load is the three node-bus
copies for their own spans (1,158 wires each), the ray bus and controls
(about 140) and the result buses (about 150). Groups 0 and 2 both cross the
gap between the two western columns, so about 3,000 wires meet there. At
48 um the spine's M2, M4 and M6 ran above 100% in the first global route, at
64 um they ran at 71 to 76% with overflow spilling over the tiles, and at
88 um, with M4 and M6 derated by 15% instead of 25%, the probe routes with
2 tracks of overflow.

The arms carry a hard placement blockage and no rows, so no top cell lands
over or between the tiles. Each group's node-bus register copy is fenced in
the spine beside its group, and each bus wire has one repeater for each of
the group's two columns, fixed at the spine edge above that column's pins.
The ray bus and the per-tile controls get one repeater per column in the
same rows. Over the tiles the bus drops to the tile pins on M7.

Node bus repeaters
~~~~~~~~~~~~~~~~~~

The slew limit is 320 ps at SS. An unbuffered run of length L on one layer,
driven through R and loaded at its end with C, reaches a slew of about
2.2 (R (cL + C) + rL (cL/2 + C)), with r and c the layer's resistance and
capacitance per micron from the platform's RC table. With the repeater
``BUFx4f`` (R about 1.3 kOhm at SS, from the slope of its transition table)
and two tile pins (1.5 fF), the longest runs for 320 ps are:

=====  ============  ============  ===========
layer  r (Ohm/um)    c (fF/um)     longest run
=====  ============  ============  ===========
M2     46.2          0.185         150 um
M4     20.3          0.189         210 um
M6     11.9          0.176         270 um
M7     12.5          0.147         295 um
=====  ============  ============  ===========

A column repeater drives its two tiles over about 100 um of M7, straight
down over the near tile. The launch inverter of a dispatch copy (at least
``INVx6``, which drives harder than the repeater) reaches its two column
repeaters along the spine over at most two column pitches, on M4 or M6.
Both runs are inside the table. The wires are dont_touch, so repair cannot
add buffers of its own. On the first pass only the far column had a
repeater, and the copy's own wire ran up to 390 um with four tiles and the
far repeater on it (949 ps). Slew is wire-bound here, so FF reads nearly
the same as SS.

The ray bus, the configuration and the tiles' controls have their column
repeater in the same band, in its rows 12 to 23 behind the twelve rows of
the node bus repeaters, each within 5 um of its pins' x. A far tile's pin on
these nets is reached down the channel beside the near tile, because the
node bus holds the M7 tracks over the near tile at those pins' x. Most of
these inputs load the wire with 1 to 8 fF and get a ``BUFx12f``. Two are
heavy: ``cfg_miss`` (up to 22.5 fF a pin, with limits of 240 to 317 ps in
the tile's view) and ``scan_en`` (19.2 fF, 261 ps). Their repeaters are
``BUFx24``, and their wires keep to M4 to M7 (``HEAVY_NET_LAYERS``): on M3,
at 36 Ohm/um against 19 on M5, a 92 um run to a far tile's ``cfg_miss`` pin
read 255.3 ps against its 240.3 ps. The tiles' ``scan_en`` pins used to hang
on the scan enable tree, whose first level put four tiles on one ``BUFx4``.

The routed-layout ECO first repairs timing, then repeats a check and repair
of limits alone, up to three times. It lets go every dont_touch wire that
its own extraction reads over 300 ps (6% under the cells' 320 ps) or over
94% of a tile pin's own limit, because the flow's and sign-off's
extractions differ by that much on these wires. The check runs without the
case analysis on ``scan_en`` and ``scan_in``: under it the flow takes the
scan enable tree's nets for constants with no slew at their drivers, and
read 202 ps at a pin where sign-off read 370 ps. Run 12 records each step.

Power grid
~~~~~~~~~~

The sustained workload draws about 190 mW (run 07): 11.4 mW in each tile
and 42 mW in the top's cells, 270 mA on each net at 0.7 V. The top's share
of the 3% rail budget is 2% (14 mV) and the tile's 1% (7 mV). Both nets are
fed from bumps at a 40 um pitch, each net's bumps on its own M9 straps and
the two arrays staggered. A pad is taken as a square as wide as the M9
strap it sits on (4 um), and carries about 2.6 mA.

The current is far from even. A tile draws 1.2 uW/um2, while the dispatch
copies and their logic draw up to 18 uW/um2 over a 5.4 um square (0.5 mW).
A strap segment of length l and resistance r' per micron, fed at both ends
and collecting a current I along it, drops I r' l / 8. At the dispatch copies
this gives, per level of the first pass's grid, about 8 mV along the M5
straps between M6 straps 10.8 um apart, 7 mV along M7 between M8 straps
12 um apart, 4 mV along M8 to the M9 straps and 2 mV in the rails and the
via stacks. The grid therefore closes each level's pitch:

=====  ===================  ==============  ======================================
layer  width                pitch per net   where and why
=====  ===================  ==============  ======================================
M1-M2  rails                every row       cells
M5     0.12 um pair         2.7 um          everywhere; halves the rails' run
                                            and M5's own drop
M6     0.288 um pair        5.4 um          outside the tiles; quarters M5's drop
M7     two 0.032 um tracks  one in each     the tile's 14 bus gaps (5.7 um
                            bus gap         apart) over the tiles and the spine:
                                            stacks onto every tile stripe
M7     0.544 um pair        one a column    each vertical channel and the intake
                                            strip
M8     1.6 um pair          6.0 um          outside the tiles; halves M7's run
M8     0.288 um             5.4 um          over each tile M6 stripe, same net
M9     4.0 um               40 um           bump straps
=====  ===================  ==============  ======================================

A gap strap is two single tracks a net, so five of the gap's nine free
tracks stay open for bus wires that must leave their own track over a near
tile. With 0.16 um straps the gaps were closed, and detailed routing stopped
at 6,659 shorts on M7. A strap ends at the far edge of the last shape it
meets. Where that is a 1.6 um M8 strap, 21 cuts at the minimum pitch of
78 nm left 4 nm of M7 beyond the last one, under the 11 nm that V7 needs on
two opposite sides, and DRC marked the gap straps ending under the notch's
south edge (run 10). The M7 to M8 cuts of the top's grid therefore stand
80 nm apart along the strap: 20 cuts leave 24 nm at each end.

The IR probe of the placed layout (``make top-ir-probe``, the cells at the
powers of run 07 and the tiles at 11.35 mW) read, worst of the two nets:

=========================================================  ========
grid                                                       drop
=========================================================  ========
first pass (sign-off read 8.2% VDD, 8.7% VSS)              9.3%
M7 in every bus gap, M6 and M8 as first                    3.5%
M6 at 5.4 um, M8 at 6 um                                   2.7%
M5 at 2.7 um, intake pair                                  1.6%
gap straps as two single tracks, end pairs                 2.0%
M9 at 4 um                                                 1.25%
=========================================================  ========

The probe reads about 7% above sign-off on the first pass's layout. Fed
only where the top's straps cross its stripes, the tile drops 0.47% of its
own on the final grid (0.32% with 0.16 um gap straps), against 1.97% when
it was fed at its ends.


Port budgets
------------

The top's budgets are the specification's. The tile's are derived from the
top: every tile input comes from a top flop within about 400 um, and every
tile output goes to a flop beside the tile's column.

================================  ========  ========  ===========================
tile ports                        outside   inside    reason
================================  ========  ========  ===========================
node bus, ray bus, configuration  560 ps    299 ps    registered at the tile pins
``rst_n``, ``res_ready``          560 ps    299 ps    fanned out inside the tile
results, done pulses, scan out    500 ps    359 ps    leave from flops
every port in shift mode          2.0 ns
================================  ========  ========  ===========================

Input hold margin
~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers. The top's
own timing sees only its own registers, while the whole block also holds the
tiles' registers, which are clocked earlier: flat timing put the block's
mean 31 ps (SS) and 19 ps (FF) before the top's, and read hold on the node
ports at -10.4 ps at FF where the top's sign-off read them met (run 10). Hold
on every input is therefore repaired against a minimum input delay of
-30 ps from the top's mean (``PORT_HOLD_MARGIN``), at the clock tree and in
the routed-layout ECO. Only repair sees the margin; every report and the
views time the budgets as the table states them.

Output budgets at one corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input budgets count from the register whose clock arrives nearest the mean.
Output budgets do too in the flow's repair steps, which time several
corners at once, but wherever one corner is timed (sign-off, the flow's last
timing report, the hand-off's constraints as timed) they are given as a
number from the mean itself. Timers read an output budget's reference
register at different ends of its early-to-late clock window: the layout
tool its early arrival for setup, the sign-off's timer its late arrival for
setup and its early one for hold, 29 to 32 ps apart at the top (run 13). The
number puts both budgets at the mean, as the table means them, and both
timers read it alike. The repair steps, reading setup at the early arrival,
work to the stricter of the two.

Final extraction
~~~~~~~~~~~~~~~~

The layout tool's own extraction serves the repair steps. On the same
layout and rules it reads about 11% more wire capacitance on the tile and
2% more on the top than the sign-off's extractor (run 13), so it errs on
the slow side. Each level's final DEF is extracted again as the sign-off
extracts it, and the flow's last timing report, the top's timing views and
the hand-off's SPEF take that result.

Clocks, reset and scan
----------------------

``clk`` is the only clock, 889 ps in function mode and 5 ns in scan shift.
Clock gates are ``ICGx1`` cells behind the ``obt_clock_gate`` wrapper, with
their test enable on ``scan_en``. They gate the node buffer entries, the ray
slots, the front-end stages, the slab and sorter when idle, the skid entries
and the result registers.

``rst_n`` is synchronous. It is registered at the west edge and passed to the
tiles through a second register stage, so the ready outputs stay low until
the reset has reached every tile (see the interface note).

Every flop is swapped to a scan flop after the floorplan and stitched by
location after global placement. The tile has two chains. At the top, chains
2k and 2k+1 run through a share of the top's flops and then tile k's two
chains. At twelve tiles each of those takes the 64 top flops nearest its tile
pin, and chains 24 to 31 run through the other top flops alone. At sixteen
tiles every chain passes a tile, so each takes an equal share of the top's
flops (see Derivative: sixteen tiles).

Derivative: sixteen tiles
-------------------------

``obt_top16`` is the block with sixteen tiles, two node tests per cycle and
a notch of about a quarter. It uses the signed-off tile unchanged and the
RTL of ``obt_top`` with ``TILES`` = 16, through a wrapper with the same
ports (``rtl/obt_top16.sv``), so the macro is named ``obt_top16`` in every
view. Synthesis keeps the wrapper's instance, so its names carry the prefix
``u_top.``, which every name query of the flow allows for. Ports, modes,
clock and port budgets are those of ``obt_top``, and so is the latency:
33 cycles. The flow runs the scripts of ``flow/top`` with the settings of
``flow/top16/config.mk``, and every setting that differs is switched there
or by the tile count, so obt_top's layout is unchanged. Run 14 records each
decision below.

Floorplan
~~~~~~~~~

=====================  ==================================================
region                 placement
=====================  ==================================================
bounding box           674.0 x 491.7 um, 331,399 um2
notch                  northeast, 432 x 193.9 um from (242.0, 297.8), 25.3%
south arm              tiles 0 to 11, six columns of two, pins north
spine                  104 um high over the full width
west arm               tiles 12 to 15, two columns of two, mirrored (MX)
intake strip           24 um between the west arm and the notch
channels               10 um between tiles, no cells
=====================  ==================================================

The bus groups are four of four tiles: groups 0 to 2 hold two neighbouring
south columns each and group 3 the west arm. Each group's dispatch copy is
fenced over its column nearer the notch, at the spine's edge on the side of
its tiles, but for group 2's, which stands at the spine's north edge.
There its trunk runs along the north rows beside the node1 wires. At the
south edge it ran over group 1's copy and that copy's link to its far
column, and the probe's global route overflowed there by about 14,800
horizontal tracks; at the north edge by 123. The spine's height follows
from the same route: at 88 um it still overflowed by about 3,500
horizontal tracks between the second and fourth columns, at 104 um by 123.
The box is then 331,399 um2, under the block's goal of 332,000 um2.

Trunk and merge
~~~~~~~~~~~~~~~

The skid data registers of both node ports stand in a band along the
notch's south edge, from the west arm to the third copy (230 um), so that
the node1 pins' long run falls in the port-to-skid cycle (at most about
220 um within the 569 ps behind the 320 ps budget) and the trunk to every
copy starts near the middle of the die. The skids' tag, tile and slot
registers stay free, because the ray port's tag match runs through them to
the dispatch. On the routed layout the worst trunk path (``node1`` bit 575
to group 3's copy) meets by 141.5 ps, the clock-gate enables of the copies
by 42.2 ps and the ``res1`` merge's level-3 grant by 85.7 ps at SS, so
neither the trunk nor the merge has a stage of its own.

Repair and clock tree
~~~~~~~~~~~~~~~~~~~~~

* The delay cells (``HB1xp67`` to ``HB4xp67``) are barred, so repair
  buffers long wires with buffers and hold repair pads with them too. The
  input ports' own buffers are ``BUFx4f``.
* Clock sink clusters span 25 um at most, so the skid band's registers are
  clocked with the rest of the top.

Scan
~~~~

Each of the 32 chains passes one tile chain (4,046 or 4,047 flops) after
an equal share of the top's 9,943 flops, 310 or 311. Each chain first takes
the top flop nearest its tile's ``scan_in`` pin as its last, the other flops
go to the nearest chain with room, nearest pairs first, and each chain is
walked back from its pin to the nearest flop left. A chain holds 4,356 to
4,358 flops, 21.8 us a pattern at 200 MHz.

Power
~~~~~

Grid, bump pitch and IR shares are those of ``obt_top``: 2% for the top
and 1% for a tile, 3% summed at every tile. The plan counted about
16 x 11.4 mW in the tiles and 50 mW at the top, about 235 mW. Release 1.1
read 288 mW, because every dispatch copy loaded on each of its port's
nodes. Release 1.2 loads only the destination copy (next section) and
reads 217 mW. The grid meets both shares at release 1.1's higher power:
1.54% at the top and at most 1.33% summed at a tile (run 15).

Power recovery (release 1.2)
----------------------------

Both tops have power goals on the workload run that sign-off simulates:
245 mW for ``obt_top16`` and 175 mW for ``obt_top``, with about 235 mW as
the aim for ``obt_top16``. Function, latency, throughput and every other
target are those of release 1.1, and the tile is unchanged.

Breakdown
~~~~~~~~~

``make power-breakdown`` runs the bench's workload test on a top's final
netlist, with the tile RTL in each tile instance, and computes each cell's
power at TT from the dump and the final extraction. Each cell goes to one
line, and the tiles count at the tile's own sign-off power. Over the run
from reset release, the window that sign-off counts, the totals agree with
sign-off's figure within 0.25 mW. Sign-off reads 217.1 mW for
``obt_top16`` and 150.4 mW for ``obt_top`` (run 17):

====================================  =======================  =======================
line (mW)                             ``obt_top16``            ``obt_top``
                                      release 1.1 → 1.2        release 1.1 → 1.2
====================================  =======================  =======================
clock tree                            2.0 → 2.1                1.1 → 1.2
dispatch copies, spans, repeaters     67.6 → 17.6              39.4 → 13.7
copies' gated clocks                  2.2 → 0.6                1.2 → 0.4
skid registers and trunk              24.4 → 25.1              9.2 → 8.8
node-port wires                       4.5 → 4.4                1.1 → 1.0
merge trees                           4.1 → 3.6                2.5 → 2.4
ray port and configuration            1.1 → 1.1                0.7 → 0.6
rest                                  0.7 → 0.7                0.5 → 0.5
top                                   106.6 → 55.0             55.7 → 28.7
tiles                                 182.0 → 162.2            136.5 → 121.7
total                                 288.6 → 217.3            192.2 → 150.4
====================================  =======================  =======================

Switching is two thirds of each top's power, internal power the rest but
0.17 mW (``obt_top16``) and 0.07 mW (``obt_top``) of leakage.

Causes and savings
~~~~~~~~~~~~~~~~~~

* Copy enables. Each copy's clock gate opens only for a node that its port
  sends into the copy's group, so a copy that does not load keeps its old
  value, which its tiles do not take. The enable is built from the group's
  own four tiles' head and busy bits, with the group decoded at intake and
  registered with the head, so the enable path is shorter than before
  (+108.6 ps routed at SS, against +42.2 ps). It saves 51.6 mW in
  ``obt_top16``'s top and 27.0 mW in ``obt_top``'s, the copies' own
  switching and that of the repeaters and repair buffers after them. The
  tile's own power falls from 11.38 to 10.14 mW as well, because a tile's
  node inputs now change only when its group's copy loads, which saves
  19.8 mW more in ``obt_top16`` and 14.8 mW in ``obt_top``.
* Trunk. The head registers still drive all copies, 25.1 mW in
  ``obt_top16``. A second source for the copies west of the skid band was
  tried and overflowed the global route at the band's west end (run 17),
  so the trunk is unchanged. Both goals hold without it.
* Column repeaters and clock tree. After the first change the 9,264 column
  repeaters draw 8.3 mW and the clock tree about 3.7 mW. A smaller repeater
  would save about 1 mW against each span's slew limit, and neither was
  changed.
* Tile. At 10.1 mW each the tiles are 75% of ``obt_top16``, but no line of
  the top's breakdown points at them, and release 1.0's tile is kept.

Routing over the near tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a tile the top has M7 alone for signals, and each far tile's wires
cross its near tile there. ``make top-m7-tracks`` counts, from the layout,
the tracks over each stretch of a near tile that a far wire can take along
the whole tile, against the far tile's nets that must cross:

====================  ==========  ==================  ========================
stretch               nominal     lost                usable / far nets
====================  ==========  ==================  ========================
ray pins              126         5 to 17             109 to 121 / 110
node bus pins         1,285       30 to 68            1,217 to 1,255 / 1,160
result pins           82 to 83    50 to 75            8 to 33 / 75
strip beyond          131         0 or 1              131 / 0
====================  ==========  ==================  ========================

The losses are the gap straps (one track each where a column sits on the
M7 grid, two where it does not, because the 114 um column pitch is not a
whole number of 64 nm tracks) and the near tile's own pins of other nets.
Bus and ray nets reach both tiles of a column, so they run on from one pin
to the other and lose nothing. The far tile's results do not fit over the
near tile's result pins, so the global route's capacity there is cut by
90% and they are led over the strip. The router's own iterations on
``obt_top16`` still stall with the count showing room (run 17), and its
detailed route ends after the first iteration, with the closing pass and
the routed-layout ECO taking the rest to zero.

Differences from the requirements
---------------------------------

* ``obt_top`` has twelve tiles, where the requirements plan sixteen. The
  first synthesis put twelve tiles nearest the planned block size (see Size
  and tile count), and the block sustains 1.5 node tests per cycle.
  ``obt_top16`` is the sixteen-tile block, with two node tests per cycle.
* ``obt_top``'s notch is about a fifth of the bounding box (204 x 194 um of
  446 x 475 um), where the requirements ask for about a quarter. Twelve
  tiles fill the two arms, and a quarter would need a five-column south arm
  and about 25% more die. We keep the compact outline, and the die-area goal
  (at most 214,000 um2) holds it there. The top sign-off measures a box of
  212,079 um2. ``obt_top16``'s notch is 25.3% of its box.
