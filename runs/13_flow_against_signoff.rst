Flow timing against sign-off, and release 1.0
=============================================

Run 12 left one own check open: the layout flow's last timing of each level
(``make flow-timing-tile flow-timing-top``, one mode and corner a session)
agreed with sign-off within 5 ps on 20 of 24 figures. Four were over, all
with the flow pessimistic (clean clone of ``b509cc1``):

==========================  ========  ===========  =========
figure                      flow ps   sign-off ps  diff ps
==========================  ========  ===========  =========
tile, func setup, SS        6.6       12.6         -6.0
top, shift setup, SS        2070.0    2102.2       -32.2
top, shift setup, TT        2356.5    2380.1       -23.6
top, shift setup, FF        2515.5    2528.2       -12.7
==========================  ========  ===========  =========

This run found two causes, closed both, and made release 1.0 from a clean
clone.

Cause 1: the flow's extraction
------------------------------

Run 12 had put the top's three shift misses down to the reference register
of the ``scan_out`` budgets. At SS and TT that was wrong: there the worst
shift setup path of both sessions is an input path,
``scan_in[29]`` to ``u_intake0.spare_data_q[569]`` (``SI``), and both
timers read its reference register alike (515.1 ps in the flow, 514.5 ps in
sign-off, at SS). The path itself differs: the flow's arrival is 3300.8 ps
against sign-off's 3272.4 ps. The second hold delay cell of the port drives
11.35 fF in the flow and 10.63 fF in sign-off, its output slew is 268.8 ps
against 255.4 ps, and each stage after it is slower by as much. The tile's
func setup miss at SS is the same cause on a 30-cell path.

Both levels' flow SPEFs come from the layout tool's own extraction. With
the same rules file and cut resistances it reads more capacitance than the
sign-off's extractor on the same layout (``make rc-compare``, run 12's
layouts):

=====  ==========================  =====================  ============================
level  total, flow / final         median net, ratio      final: grounded / coupling
=====  ==========================  =====================  ============================
tile   34.84 / 31.40 pF, 1.110     1.165                  53.6% / 46.4%
top    476.3 / 466.1 pF, 1.022     1.094                  31.1% / 68.9%
=====  ==========================  =====================  ============================

None of the layout tool's own settings brings it nearer (``make
rc-variants`` on the tile): the final extraction's context depth, coupling
reach and threshold leave it at 1.110, and of its older engines one gives
1.110 and three 1.063 (``runs/rc_variants.txt``, from the release clone;
``tools/README.rst``, section Final extraction).

Fix: each level's final DEF is extracted again as the sign-off extracts it,
with the kit's rules and cut resistances (``make tile-rc top-rc``,
``flow/common/final_rc.tcl``). On run 12's layouts its SPEF equals the
sign-off's byte for byte below the header. The flow's last timing report,
the top's timing views and the hand-off take this SPEF. The layout tool's
own extraction still serves the repair steps, where it errs on the safe
side.

With the final extraction alone (a session on run 12's layouts with that
SPEF and the constraints as they were), 23 of 24 figures agreed within
1 ps. The top's shift setup at FF stayed 13.0 ps apart.

Cause 2: an output's reference register
---------------------------------------

At FF the flow's worst shift setup path is ``scan_out[13]``, where sign-off
has a ``scan_in`` path. The data arrive at the port alike (729.8 ps and
729.7 ps), but the required time is 3245.0 ps in the flow and 3273.9 ps in
sign-off. Both take the same reference register (``u_intake0.head_data_q[63]``
at the mean), but the layout tool's timer reads an output's setup budget
from that register's early clock arrival (275 ps) and the sign-off's timer
from its late one (303.9 ps). For an output's hold the sign-off's timer
reads the register's early arrival: moving the budgets to the mean (below)
lowered the sign-off's output setup and hold slack by the same 31.7 ps at
SS.

Fix: where one corner is timed (``SIGNOFF_CORNER`` set, as in every
sign-off session and in the flow's last timing report), both SDCs give the
output budgets as a number from the mean clock arrival
(``mean_clock_arrival``), which both timers read alike and which puts both
budgets at the mean itself, as the specification defines them. The
sign-off's timer keeps one reference per port and clock edge for both
budgets: a first try gave the setup budget as a number and the hold budget
through the reference register, and the sign-off's effective constraints
showed the number timed from the register. Both budgets therefore take the
number. Sessions that hold several corners at once, the flow's repair steps,
keep the reference register, so the layouts are built against the same
constraints as before: the clean clone's tile and top DEFs equal run 12's
byte for byte.

Sign-off's output budgets move to the mean as well. On run 12's layouts
(``signoff run --only slack``), the top's output setup slack at SS went from
+145.4 to +113.7 ps and its output hold slack from +154.8 to +123.1 ps; the
tile's from +110.3 to +92.9 ps and from +139.2 to +121.8 ps. The worst
slack of either level did not move. The sign-off's sdc, constrained,
exceptions and clocks checks passed on the new constraints at both levels.

On run 12's layouts, with both fixes (``signoff run --only slack`` against
the flow's sessions):

.. code-block:: text

   obt_top
   mode   corner check    flow ps  sign-off ps  diff ps  verdict
   func   SS     setup       21.7         21.2      0.5  ok
   func   SS     hold        17.7         17.7      0.0  ok
   func   TT     setup      154.0        154.8     -0.8  ok
   func   TT     hold        13.5         13.6     -0.1  ok
   func   FF     setup      212.7        212.1      0.6  ok
   func   FF     hold         8.8          8.8     -0.0  ok
   shift  SS     setup     2102.4       2102.2      0.2  ok
   shift  SS     hold        17.7         17.7      0.0  ok
   shift  TT     setup     2379.2       2380.1     -0.9  ok
   shift  TT     hold        13.5         13.6     -0.1  ok
   shift  FF     setup     2525.5       2525.5     -0.0  ok
   shift  FF     hold         8.8          8.8     -0.0  ok
   PASS every figure within 5.0 ps

The tile's twelve figures agreed within 0.4 ps.

The top's timing views
----------------------

The top's views were written from the layout tool's SPEF as well. Written
from the final extraction, they agree with flat timing of the signed-off
layout within 4.2 ps on every sampled arc, ``scan_out`` included (``make
view-check`` on run 12's layout), where run 12 read 8.9 ps on the function
ports and 19.8 ps on ``scan_out[0]``. The tile's views are still written
from the layout tool's SPEF, because the top's layout is built against
them; they err on the slow side.

Release 1.0: make signoff from a clean clone
--------------------------------------------

``make signoff`` with ``RECORD=1 RELEASE=1`` ran on a clean clone of commit
``ae2b7a3`` on 2026-12-26, from 23:14 to 01:22 UTC, end to end with no step
by hand (``runs/signoff_all_summary.txt``). The clone's tile and top DEFs
and netlists are byte-identical to run 12's, and every sign-off figure
equals run 12's; ``runs/signoff.csv`` was written again with the same
values.

================  =======  ======  ==============================================
step              verdict  time    note
================  =======  ======  ==============================================
tile-layout       PASS     195 s   synthesis to GDS, views, final extraction
tile-checks       PASS     4 s     slices 585 of 585, and the broken-column test
top-layout        PASS     405 s   synthesis to GDS, final extraction, views
tile-signoff      PASS     1393 s  SIGNOFF PASS obt_tile, 26 checks
top-signoff       PASS     2121 s  SIGNOFF PASS obt_top, 29 checks
mutants           PASS     117 s
top-floorplan     PASS     3 s
scan              PASS     52 s    32 of 32 chains; the broken chain caught
flat-timing       PASS     124 s
flow-timing       PASS     38 s    24 of 24 figures within 0.9 ps
abstract          PASS     79 s    lef-check 16 of 16; views within 4.2 ps
tile-endfeed      PASS     787 s   ``ir`` passes (SIGNOFF PARTIAL, ``--only``)
ir-drop           PASS     2 s     12 of 12 tiles within 3%
vt-share          PASS     2 s
hand-off          PASS     2 s
tile-release      PASS     2040 s  SIGNOFF PASS obt_tile, 27 checks
top-release       PASS     2570 s  SIGNOFF PASS obt_top, 30 checks
================  =======  ======  ==============================================

The release runs (``signoff run --release``, both levels side by side)
passed with nothing pending: ``signoff/pending`` is empty. The record check
passed against the rows that the same run had written.

The flow against sign-off (``runs/flow_timing.txt``): the tile's twelve
figures agree within 0.4 ps and the top's within 0.9 ps; the table above
for run 12's layouts is the same to the digit. ``runs/rc_compare.txt``
holds the two extractions side by side.

Figures (setup / hold, ps), unchanged from run 12:

==========================  ====================  ====================  ====================
figure                      SS                    TT                    FF
==========================  ====================  ====================  ====================
tile func                   +12.6 / +37.4         +90.7 / +25.0         +131.2 / +16.7
top func                    +21.2 / +17.7         +154.8 / +13.6        +212.1 / +8.8
top shift setup             +2102.2               +2380.1               +2525.5
flat timing, func           +12.2 / +17.7                               +214.4 / +8.8
flat timing, shift          +2113.1 / +17.7                             +2508.5 / +8.8
==========================  ====================  ====================  ====================

The top's shift setup at FF is now its ``scan_out[13]`` budget timed from
the mean (+2525.5 ps; run 12 read +2528.2 ps on a ``scan_in`` path, with
``scan_out[13]`` at +2544.2 ps from the register's late arrival). Flat timing
still gives output budgets through the reference register: its sessions
hold the whole block, whose mean takes in the tiles' registers, and do not
set ``SIGNOFF_CORNER``.

* Top: DRC 0 markers on 432 of 2,160 windows; electrical passes at every
  mode and corner; IR drop 1.24% VDD and 1.43% VSS; LVS, equivalence,
  gatesim, mutants (29 of 30, the known subtractor constant survives) and
  the goals (1,500 node tests per kilocycle, 33 cycles, 212,079 um2) pass.
* Tile: IR 0.32% on its own and 0.47% fed at the top's stacks; tile and top
  together 0.99 to 1.33% over the twelve tiles.
* Slices after the ECO stage: 585 of 585 bits within 1 um, worst 0.000 um
  (``runs/slices_obt_tile.txt``).
* Hand-off (``build/handoff/``): GDS, abstract, Liberty at SS, TT and FF,
  netlists with and without supply pins, the final extraction's SPEF and
  the constraints of each mode as timed, of both levels, and the tile's
  slice report.
