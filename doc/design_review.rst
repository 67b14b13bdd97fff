Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from
the same two documents. Each finding below was worked as a concrete failing
case. The table gives the fix that the design carries and the test or run
that covers it. Bench runs are named by their ``+test=`` plusarg.

First review
------------

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
R1    serious  A node waits in a skid buffer behind a     The dispatcher is the ordering point. A    ``ordering``: node held in a skid and load
               full tile while a ray load for its slot    load waits for older nodes of its slot     one cycle later, node one cycle after the
               arrives and is applied first, so the node  and an empty entry, the tile returns       load, both in one cycle. ``random``: ray
               reads the new ray.                         ray-done, younger nodes wait for it.       loads mixed into traffic.
R2    serious  Port 1 holds node A for a ray behind a     Each skid entry records its age against    ``ordering``: the directed case and random
               blocked head, port 0 takes node B for the  the other port. A head waits while the     same-tag pairs with a per-ray order check.
               same ray later and sends it first.         other port holds an older node of its ray.
R3    serious  One register per merge level halves the    Every merge level and the output stage is  ``backpressure``: ready low for 500 cycles
               result rate, and passing ready through     a two-entry skid buffer, ready from flops. and released. ``workload``: 2 per cycle.
               three levels misses timing.                                                           Placed timing of ``res*_ready``.
R4    serious  ``ray_ready`` depends on ``ray_config``    Every ray-port transfer is registered at   ``config``: packet mid-workload. Placed
               in the same cycle, or starves.             the west edge. A waiting packet closes the timing shows no path from ``ray_config``
                                                          node ports and is applied when the older   to ``ray_ready``.
                                                          nodes are done.
R5    serious  A tag for a missing tile or for slot 6 or  Reserved tags are decoded at intake and    ``reserved`` at 12 tiles, and the 16-tile
               7 blocks a port or indexes past an array.  answered by a responder in the top.        simulation. Four-state run with no X on
                                                          Reserved ray loads are dropped.            the control outputs.
R6    serious  Head-of-line blocking behind a full tile   One node buffer entry per ray slot (six    ``workload`` reads 1,500 per kilocycle at
               limits random traffic to about 1.65 tests  per tile) and a busy bit per slot. The     12 tiles, the full tile rate, and the
               per cycle.                                 sustained rule is stated.                  16-tile simulation 2,000. ``pairing``
                                                                                                     prints its own figure as information.
R7    serious  The front end of node N+1 overwrites the   The slab stage keeps its own copy of the   ``back_to_back``: nodes with different
               rotated origin while node N still tests    rotated origin, direction signs and        origins on one tile, checked against the
               its last children.                         reciprocals, loaded with child 0.          model.
R8    serious  Rounding order was ambiguous, and "never   The difference and direction are rounded   Both cases in the known-answer file, run
               misses a true hit" was false for the       to 16 bits first, products and sums are    by the model check and by ``known``.
               rotation.                                  exact, one rounding follows. The
                                                          conservative claim starts after rotation.
R9    serious  The node bus carried no slot.              Each port's slot rides the bus; the tile   ``back_to_back``: two slots of one tile
                                                          returns the slot and the merge adds the    with different rays. First top global
                                                          tile number.                               route at the bus width.
R10   serious  Tile supply pins only at the tile ends     Tile supply pins are the M6 stripes along  Tile fed at the top's via stacks and
               leave edge tiles with four times the drop. their length, joined from M8 above.        ``ir-check``: open, see below.
R11   minor    The spine had fewer tracks than counted.   Spine widened to 48 um, and to 88 um at    Per-layer congestion over the spine in the
                                                          the first global route (runs 03 and 05).   top global-route probe.
R12   minor    The cell ceilings were misread against     The plan states ``cells`` and the 1.5      ``signoff run --only size`` on the first
               sign-off's size check.                     times ratio; the outline follows the       netlists.
                                                          synthesized area.
R13   minor    Slice words swapped to wider scan flops    Slice flops are placed at their final      Slice displacement report after placement.
               and upsized drift off their sites.         scan-flop size and kept from resizing.
===== ======== ========================================== ========================================== ==========================================

Second review
-------------

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
S1    serious  A node and a ray load for one free ray are Each skid entry carries a mark set when it ``ordering``: node and load in one cycle,
               accepted in one cycle. The node waits for  is accepted after the pending ray-port     and the node queued behind another head.
               the pending load and the load waits for    packet. Only marked entries wait for the
               the older node, so both ports hang.        load, and the load waits only for
                                                          unmarked ones.
S2    serious  Three nodes for slot 6 of a busy tile in   Reserved tags go to a responder in the     ``reserved``: slot 6 and 7 nodes in
               a row have no storage or flow control, so  top, and the head is held in its skid      consecutive cycles while results are
               an answer is lost and traversal hangs.     while the responder is full. The reserved  stalled.
                                                          flag on the node bus is removed.
S3    serious  A node accepted one cycle after a packet   The packet drops both node readies from    ``config``: closed-to-open packet followed
               that switches to open intervals is tested  the cycle after its acceptance, and is     by a node at the first cycle it can be
               under the old closed rule.                 applied before the ports reopen.           accepted, with a child whose entry equals
                                                                                                     its exit.
S4    serious  Spending the ten spare latency cycles      The loop of latency plus the 12-cycle      ``workload`` includes the 12-cycle
               stretches a ray's loop to 50 cycles and    traversal step must stay within 48         traversal delay. ``latency`` reports 33.
               the rate to 1.92 tests per cycle.          cycles, so latency is held at 36 or less.
S5    serious  With sorting disabled nothing defines the  ``res_dist`` is the least entry distance   ``config``: sort disabled with hits at 9
               nearest entry distance.                    over hit children in both modes, kept by a and 4 returns 4.
                                                          running minimum outside the sorter's
                                                          gated clock.
===== ======== ========================================== ========================================== ==========================================

Changes after the review
------------------------

Four changes to the reviewed plan were made during the RTL and the first
synthesis. Each went through the cases above again.

* The take wires are registered, so the dispatch decision needs its own
  register stage before the node bus. Latency rises by one cycle. R1, R2 and
  S1 are unchanged because the ordering decisions are taken at the skid heads.
* The front end shares one subtractor and one row unit across the axes,
  which halves its area and adds three cycles, and the tile registers its
  result at the pin, which adds one. Latency is 33 cycles, inside the
  36-cycle bound of S4 (loop of 45 cycles against 48).
* The first synthesis gave 30,700 cells a tile. Twelve tiles and the top
  (about 384,000 cells) come nearer the planned 431,000 than sixteen
  (about 506,000), so ``TILES`` is 12 and the block sustains 1.5 node tests
  per cycle, as the requirements accept for this case. Tags for tiles 12 to
  15 are answered by the responder (R5). The specification's throughput goal
  of 1,990 per kilocycle assumes sixteen tiles and is listed as pending.
* A single pair of node-bus registers missed timing by 194 ps after
  placement, to the far tiles. The node bus now comes from one register copy
  for each group of four tiles, placed beside the group, at no cost in
  latency. The reserved flag is no longer on the bus (S2), which is
  2 x (576 + 3) = 1,158 wires for each group.

A configuration packet now drops the node ready outputs from the cycle after
its acceptance, so the node of S3 can no longer be accepted one cycle after
the packet. The ``config`` run checks that a node accepted at the first
possible cycle after the packet sees the new configuration.

R10 after the first full pass
-----------------------------

The tile's supply pins are its M6 stripes along their whole length, as
planned, but the top reaches them only at both ends of the tile. The node bus
pins sit at the full M7 pitch from 16.7 to 90.8 um of the tile's edge, so no
M7 track over a tile is left for the planned V6 and V7 stacks between the
ends, and the M8 strap above each stripe has no way down in between. Every
tile is fed this way, so edge and interior tiles drop alike, but each drops
too much. Fed at the top's 34 stacks a net, the tile alone drops 13.8 mV on
VDD (1.97%) and 13.4 mV on VSS (1.92%) against its 1% share, where the
signed-off run, fed along the stripes, drops 2.0 mV. ``make ir-check`` adds
the top's drop at each tile and fails on the tile's share.

The remedy is in the tile's pin plan: M7 tracks kept free for the stacks at
intervals along the edge (about 5% of the 1,625 tracks, as the plan
counted), with the bus pins spread over the rest of the edge and the far
tiles' result and ray pins moved to the side edges, where the vertical
channels can take them. That plan also takes the far tiles' result wires off
the near tiles' M7, which the top's router now keeps off by a routing margin
(``flow/top/tile_routing.tcl``). Both need the tile laid out again.

The tile was laid out again with 14 gaps of ten M7 tracks in its node bus
pins, and the top runs a VDD and a VSS strap in each gap over the whole die.
Fed only there, the tile drops 0.47% (3.3 mV) in sign-off's ``ir`` run on
``obt_tile_endfeed``, and the side pins stayed on the north edge (see C2 below).

Review of the first full pass
-----------------------------

A third review was given the requirements, the specification, the interface
note, this table and the first sign-off records, and worked cases through the
design as landed. Its cases C1, C2 and C4 (the bus slew, the side pins of a
new tile pin plan and the ``scan_in`` delay cells) belong to the layout
remedies and stay open with the pending items. C3 and C5 are closed as
follows.

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
C3    minor    An idle configuration packet accepted at   The interface note gives the RTL's timing: ``config``: an idle closed-to-open packet
               edge A is applied at A+2 and holds the     applied at A+2, both node readies and      with a node held on each port, readies
               node readies low for two cycles, where the ``ray_ready`` low at A+1 and A+2, a node   checked at A to A+3 and both nodes at A+3.
               interface note said it is applied at the   held valid taken at A+3 under the new      The bad input
               next edge with the readies low for one.    configuration. The RTL is unchanged.       ``config_apply_next_edge.patch`` passed
                                                                                                     the run before the check and fails it now.
C5    minor    The tile latency rows add to 27 where the  The take register is written at the node   ``latency`` reads 33 and the tile unit
               total says 26. The specification gives 16  buffer's edge and counts 0, and both       bench 26, the tables' totals. The record's
               tiles by default and does not list the     latency tables say which edges they count. figures checked against the sign-off
               notch of about a fifth of the box against  ``TILES`` is 12, and the notch is listed   column of the flat-timing record and the
               about a quarter. Figures of the sign-off   as a difference: a quarter needs a         ``ir-check`` output (3.29 to 5.74% over
               record differ from the flat-timing record  five-column south arm and about 25% more   twelve tiles and both nets).
               and the IR check.                          die, so the compact outline stays under
                                                          the die-area goal. The record's shift
                                                          setup is the sign-off's figure, the IR
                                                          ratio names its pair and the full range,
                                                          and flat timing names the sign-off's SPEF.
===== ======== ========================================== ========================================== ==========================================

Two more corrections were closed in the same pass.

* The tile's sign-off configuration stated its func and shift port budgets
  twice. The copy is removed, and ``signoff validate signoff/obt_tile.toml``
  reads the file as valid.
* The top's false path to ``scan_out`` in func had a one-line reason. In the
  stitched layout each ``scan_out`` bit is the last flop of its chain and
  changes in function mode, so the path is false only because a receiver
  samples ``scan_out`` in shift alone (*Parinacota-OBT interface*, section
  Scan), where it is timed against its 2.0 ns budget. A 400 ps budget in func
  would miss by 113 to 533 ps, going by the shift slack of the same paths.
  The 16-tile bench asserts that the RTL holds ``scan_out`` with ``scan_en``
  low, and all five of its runs fail on the bad input
  ``scan_out_func.patch``. The tile's constraints budget ``scan_out`` in func
  and carry no such exception.

The serious cases and C4 were closed at their causes in the closure pass
(run 10):

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
C1    serious  Bus slew 949 ps at SS and 927 ps at FF,    A repeater fixed at the spine edge over    Global-route estimates and the routed
               set by the wire.                           each column's pins, so each column's two   layout's own timing in run 10 (2,018 pins
                                                          tiles hang on 100 um of M7; launch         and 949 ps on the first pass, 28 pins
                                                          inverters of at least x11; the longest     and 333 ps after the layout's ECO);
                                                          run per layer for 320 ps derived in the    sign-off ``electrical`` in run 10.
                                                          plan; the ECO lets go the bus wires that
                                                          still miss after routing so that repair
                                                          can buffer them.
C2    serious  Side pins of the far tiles put on a side   No side pins: every pin stays on the north ``top-final-checks`` (pin sides, channels,
               edge would land on the die's boundary at   edge at the M7 pitch, and about 8 um stay  notch clear) and the routed top with 0
               the outer columns.                         free at the east end, over which the far   router faults in run 10.
                                                          tile's result wires pass the near tile.
                                                          M7 is cut for the global route only over
                                                          the result pins.
C4    minor    One delay cell at each ``scan_in`` gives   Every input but ``clk`` meets a kept       Sign-off ``slack`` and ``electrical``
               29 ps at FF against 30.5 ps; four of the   ``BUFx4f``; two ``HB4xp67`` follow each    (``port_buffers``) in run 10, and the
               fourteen unbuffered inputs are ray ports.  ``scan_in`` buffer. The flow's +10 ps      flow-to-sign-off comparison
               The flow read +10 ps where sign-off read   came from reading shift on top of func,    (``make flow-timing-tile flow-timing-top``).
               -46 ps.                                    which kept func's case analysis on
                                                          ``scan_in``; the ECO now takes the other
                                                          mode's case analysis and exceptions back.
===== ======== ========================================== ========================================== ==========================================

C2 and C4 are closed. C1 is closed on the node bus but for one repeater
input at 325.3 ps, and nine ``cfg_miss`` tile inputs stay a few percent over
the tile view's own limits; both stand in ``signoff/pending``.

Run 12 closed what run 10 left open, each at its cause:

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
C1    serious  Nine far tiles' ``cfg_miss`` pins up to    ``BUFx12f`` ray and control repeaters in   Sign-off ``electrical`` on each layout of
               289.8 ps against the tile view's 240 to    rows of their own; ``BUFx24`` repeaters    run 12, and the whole sign-off of the
               280 ps, and one bus repeater input at      for the heavy inputs (``cfg_miss``,        clean clone: 0 pins over, worst 255.7 ps
               325.3 ps. The far pins' wires ran down the ``scan_en``) with their wires kept to M4   against 275.6 ps.
               channel on M3; the flow's extraction read  to M7; the ECO judges wires 6% under their
               them up to 10% under sign-off's.           limits and repeats its slew rounds.
new    serious Sign-off read a scan enable tree net at    The ECO's slew rounds run without the      The same sign-off runs.
               370 ps where the flow read 202 ps: under   case analysis on ``scan_en`` and
               the case analysis the flow's timer gives   ``scan_in``; the tiles' ``scan_en`` pins
               constant nets no slew at their drivers.    get column repeaters.
new    serious DRC: 5 V7 enclosure markers where the      The top grid's M7 to M8 cuts stand 80 nm   DRC of the clean clone's sign-off: 0
               single-track M7 gap straps end in the last apart along the strap, which leaves 24 nm  markers.
               M8 strap under the notch (4 nm of M7       at each end.
               beyond the last cut, 11 nm needed).
new    serious Flat timing read the node ports' hold at   Hold on every input is repaired against    ``flat-timing`` of the clean clone: hold
               -10.4 ps at FF: the block's mean clock     -30 ps from the top's mean; reports time   +17.7 ps at SS and +8.8 ps at FF.
               arrival, the tiles' registers included,    the budgets as written.
               lies before the top's own.
===== ======== ========================================== ========================================== ==========================================

C1 is closed. The flow-to-sign-off comparison of C4 stayed open in
``signoff/pending`` on four figures, all with the flow pessimistic (run 12).

Run 13 closed it at its two causes:

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
C4    minor    The flow's last timing 6.0 ps under        Each level's final DEF is extracted again  ``make flow-timing-tile flow-timing-top``
               sign-off on the tile's func setup at SS,   as the sign-off extracts it, and the       on run 12's layouts and in run 13's
               and 32.2, 23.6 and 12.7 ps under it on     flow's last timing, the top's views and    ``make signoff``; ``make rc-compare`` and
               the top's shift setup. The layout tool's   the hand-off take that SPEF. Where one     ``rc-variants`` for the extractions.
               extraction reads 11% (tile) and 2% (top)   corner is timed, output budgets are a
               more wire capacitance than sign-off's;     number from the mean clock arrival, which
               at FF the timers read an output budget's   both timers read alike.
               reference register at its early and late
               clock arrival.
===== ======== ========================================== ========================================== ==========================================

C4 is closed.

Review of the sixteen-tile derivative plan
------------------------------------------

A fourth review worked cases through the plan's derivative section and the
released project before ``obt_top16`` was built. The plan was corrected as
below, and each finding has its test or run (run 14).

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
D1    serious  The stitch gave each tile chain 64 top     Each of the 32 chains takes an equal share ``make scan-table16``: every one of the
               flops and the rest to chains 24 to 31,     of the top's flops (310 or 311) before its 9,943 scan flops listed once and each
               which pass no tile. At sixteen tiles every tile chain, nearest its tile pin first.    other row one tile chain; it fails on
               chain passes a tile, so the rest had no                                               ``tests/cases/scan_table``. ``make
               chain. About 4,360 flops a chain, not                                                 scan-top16``: flush through all 32
               3,600.                                                                                chains of the stitched netlist.
D2    serious  The bench's missing-tile tags wrapped to   Missing-tile cases only below sixteen      ``make tiles16`` and sign-off's ``bench``
               tiles 0 to 3 at sixteen tiles, and the     tiles, reserved cases on slots 6 and 7 of  and ``gatesim`` on ``obt_top16``: all
               config run failed. The 16-tile bench ran   both result groups. ``tb/obt_tb16.sv``     twelve runs, and all twelve still at
               five runs against ``obt_top`` with a       runs all twelve against ``obt_top16``.     twelve tiles, their stimulus unchanged.
               parameter.
D3    serious  With skid registers under their pins the   Skid data registers of both ports in a     Placed timing at SS of both paths and of
               trunk from ``node1`` bit 575 to group 0's  230 um band along the notch's south edge   the eight clock-gate enables, and the
               copy runs 540 to 600 um in one cycle.      from the west arm. A trunk stage would     same on the routed layout (``make
                                                          follow a miss.                             top-trunk``): worst trunk +141.5 ps,
                                                                                                     enables +42.2 ps. No stage.
D4    minor    ``res1`` merges tiles 8 to 11 with 12 to   A register on the level-3 grant would      Placed and routed timing of the level-3
               15, so its level-3 grant and ready cross   follow a miss.                             grant and the level-2 nodes: +85.7 ps
               about 455 um in one cycle.                                                            routed. ``workload`` reads 2,000 node
                                                                                                     tests per kilocycle.
D5    minor    A wrapper adds an instance prefix, and     Every name query of the flow allows a      The flow log lists the four dispatch
               the flow's anchored name queries and the   prefix; the inserted scan hold names       fences and the ray-bus fence. Sign-off's
               sign-off's scan hold match nothing.        ``u_top.g_tile*/scan_in*``.                ``equiv`` and ``rtl`` pass with the hold.
===== ======== ========================================== ========================================== ==========================================

Review of the power-recovery plan
---------------------------------

A fifth review read the plan's section on power recovery (release 1.2)
against the requirements and the released project. It found no functional
fault in gating each copy by its group. The plan was corrected as below,
and each finding has its test or run (run 17).

===== ======== ========================================== ========================================== ==========================================
#     severity failing case                               fix                                        test or run
===== ======== ========================================== ========================================== ==========================================
P1    serious  Goals of 240 and 170 mW were tighter than  Goals of 245 mW (``obt_top16``) and        ``make power-breakdown`` on release 1.1's
               the named causes could reach: gating the   175 mW (``obt_top``), 235 mW as the aim;   and release 1.2's layouts
               copies removes about three quarters of     the idle copies' clocks a line of their    (``runs/power_breakdown_*``), each within
               their switching at sixteen tiles and two   own; cause 3 names repeater size and the   0.25 mW of sign-off's figure. Sign-off's
               thirds at twelve, and the repeaters are    clock tree's buffer count.                 power goal on both tops: 217.1 and
               already LVT.                                                                          150.4 mW (run 17).
P2    serious  Per-group source registers for the trunk   Not used. A trunk worth cutting is split   The split by direction was tried on
               add about 1,158 wires through the spine's  by direction, judged against the spine's   ``obt_top16``: global route 824 edges over
               fullest stretch and about 16,000 um2.      tracks and die area at global route.       their capacity at the skid band's west
                                                                                                     end, so it was not taken. The box stays
                                                                                                     331,399 um2.
P3    minor    An AND with a registered group bit would   Each copy's enable is built from its own   ``top-probe`` and ``top-trunk``: copy
               land at the end of the copy enable, the    four tiles' head and busy bits, with the   enables +4.0 ps placed and +108.6 ps
               trunk's tightest path (-74.3 ps placed,    group registered with the head.            routed at SS (release 1.1: -74.3 and
               +42.2 ps routed).                                                                     +42.2 ps).
P4    minor    A copy that loads on every node changes    RTL assertion and covers that copy g of a  ``copy_load0/1`` in ``obt_dispatch``,
               no output, so the locked bench cannot see  port loads exactly when that port's node   active in every bench run; it failed the
               it.                                        goes to group g, held by a property        bench on the old enable. ``make
                                                          proof.                                     survivor-proof``: ``obt_copy_enable12``
                                                                                                     and ``16`` prove it by induction, and fail
                                                                                                     on ``copy_enable_send.patch``.
P5    minor    Percentage cuts of M7 over the tiles let   The capacity over each near tile is        ``make top-m7-tracks``: the count per
               global routing put 11 wires in a 9-track   checked against a count of the tracks      stretch of each near tile. Detailed routes
               gcell.                                     that a far wire can take; wires that do    with the capacity from the count, with the
                                                          not fit are led elsewhere.                 results led round, and with the cuts, each
                                                                                                     with its violations per iteration (run
                                                                                                     17). Open: the router's own iterations
                                                                                                     still stall on ``obt_top16``.
===== ======== ========================================== ========================================== ==========================================
