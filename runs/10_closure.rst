Closure of the first pass's misses
==================================

The first full pass (run 07) left the top with five classes of miss: the
static IR drop of its grid, the tile's own drop when fed only where the top
reaches its stripes (design review R10), slew on the node bus, unbuffered
input ports and shift hold on the ``scan_in`` paths. Each was worked at
placement or global route first, with the IR probe (``make top-ir-probe``)
and a slew and slack estimate on the global routes, and routed only once it
looked closed. The sign-off figures of the final layout are in the tables at
the end.

Power grid
----------

The probe puts the cells at the powers of run 07 and each tile at its own
run's 11.35 mW, feeds each net at its bumps (40 um pitch) and reads the worst
instance. On run 07's own layout it reads 62.2 mV VDD and 65.1 mV VSS, where
sign-off read 57.6 and 61.0 mV, so it is about 7% pessimistic.

==========================================================  ========  ========
grid (placed layout)                                        VDD mV    VSS mV
==========================================================  ========  ========
run 07                                                      62.2      65.1
M7 pairs in the tile's bus gaps, M6 10.8 um, M8 12 um        24.7      23.7
M6 at 5.4 um, M8 at 6 um                                    19.0      18.3
and M9 4.0 um wide (trial)                                  18.2      16.4
and M8 2.0 um wide (trial)                                  18.7      17.0
and M5 at 2.7 um (trial)                                    12.2      11.7
M5 at 2.7 um, an M7 pair in the intake strip                10.9      11.0
gap straps as two single tracks a net, end pairs            13.7      11.1
M9 4.0 um wide                                              8.7       8.2
==========================================================  ========  ========

The hot spots were the dispatch copies (up to 18 uW/um2) and the intake
strip, whose registers drew their current over 17 um of M6 to the nearest M7
pair. The plan's section on the power grid derives the pitches. With the
top's straps in every bus gap the tile fed only there drops 0.47% on the
final grid (sign-off ``ir`` on ``obt_tile_endfeed``; 0.32% with 0.16 um gap
straps), against 1.97% when it was fed at its ends.

Node bus slew
-------------

Estimated on the global routes at SS (``report_check_types -max_slew``),
after the layout flow's repair:

==========================================================  ======  =========
node bus structure                                          pins    worst ps
==========================================================  ======  =========
run 07, routed and extracted (sign-off)                     2,018   949
a repeater for each column, placed freely                   986     630
repeaters fixed at their pins' x                            722     614
M7 cut only over the result pins, port buffers               539     512
near column's repeater driving the far one (chain)          2,068   817
dispatch copy halfway between its columns, INVx11           138     1,355
launch inverters fixed halfway, in a band of their own      141     501
beside the copy, INVx11, BUFx6f repeaters, 40 fF outputs    495     508
==========================================================  ======  =========

The chain crowded both columns' wires into the rows at the spine edge and
the global router led them about 2.5 times their length. Moving the copy or
its inverters halfway between the columns shortened the runs but raised the
spine's horizontal overflow from about 300 gcell edges a layer to 5,000 and
25,000 to 40,000, with setup at -272 ps in the first case. The structure that
was routed is the last row. Its remaining misses are at the far repeaters'
inputs, where the global router leads the spine run about twice its length
round the crowded rows.

Ports and shift hold
--------------------

Every input but ``clk`` now meets a buffer (``BUFx4f``) that repair may not
remove, and each ``scan_in`` buffer is followed by two ``HB4xp67`` delay
cells. The first pass's flow read shift hold at +10 ps where sign-off read
-46 ps: the ECO step read the shift constraints on top of the func ones, and
func's case analysis on ``scan_in`` stayed, so the flow saw no shift path from
the ports at all. With the other mode's case analysis and exceptions taken
back first, the flow read -43.2 ps at SS and -27.7 ps at FF on run 07's
layout, against sign-off's -46.4 and -30.5 ps.

Routing
-------

The first route of the new grid had 0.16 um M7 straps in the bus gaps. They
closed every free track of the gaps, bus wires that had to leave their own
track over a near tile spilled over the result pins, and detailed routing
stopped at 6,659 shorts on M7. The straps became two single tracks a net,
which leaves five of the nine free tracks open. A further M7 pair over each
tile's free result end left three bus wires without a track (575 shorts on
M7), and was taken out.

Sign-off of the closure pass
----------------------------

Both levels were signed off with ``--record`` in the working tree, the tile
built from the files of commit ``8512d9e`` and the top from those of commit
``0263bc2``. Figures in ps, the first pass's in brackets:

=====  ======  ====================  ====================  ====================  ====================
mode   corner  tile setup            tile hold             top setup             top hold
=====  ======  ====================  ====================  ====================  ====================
func   SS      +12.6 (was +13.8)     +37.4 (+23.0)         +21.2 (+2.8)          +20.9 (+20.3)
func   TT      +90.7 (+89.6)         +25.0 (+12.1)         +123.2 (+144.5)       +14.2 (+14.8)
func   FF      +131.2 (+130.0)       +16.7 (+5.2)          +181.1 (+195.0)       +8.0 (+9.4)
shift  SS      +2,686.8              +37.4                 +2,084.7 (+1,978.5)   +20.9 (-46.4)
shift  TT      +2,761.7              +25.0                 +2,348.7 (+2,254.5)   +14.2 (-33.9)
shift  FF      +2,802.2              +16.7                 +2,480.3 (+2,397.8)   +8.0 (-30.5)
=====  ======  ====================  ====================  ====================  ====================

==========================================  ====================  ====================
figure                                      first pass (run 07)   closure pass
==========================================  ====================  ====================
top IR drop, VDD / VSS                      8.2% / 8.7%           1.24% / 1.52%
tile fed at the top's stacks                1.97%                 0.47%
tile and top together, worst tile           5.74% (tile 0)        1.33% (tile 0, VDD)
corner against interior tile, VDD / VSS     1.11 / 1.42           1.04 / 1.13
pins over the slew limit at SS, worst       2,018, 949 ps         10, 289.8 ps (limit
                                                                  276.9 ps at a tile pin)
inputs without a buffer                     14                    0
router faults, tile / top                   0 / 0                 0 / 0
==========================================  ====================  ====================

The whole top run read the pending list as it stood at its start, which
still held the rows for port buffers, shift hold and the top's IR drop.
Those three items pass, and the run reports each stale row as a failure of
its check, as the list's rule asks; the rows went out during the run.

Verdicts
--------

The tile's run ended with SIGNOFF PASS (26 passed). The top's ended with
SIGNOFF FAIL after 2 hours 14 minutes: 25 checks passed, and five failed.

* ``slack``, ``ir`` and ``record`` failed only on the pending rows of items
  that now pass, as read at the run's start. The rows are gone.
* ``electrical`` failed on a stale row as well, and on ten pins over their
  slew limit at SS: nine ``cfg_miss`` inputs of far tiles against the tile
  view's own limits of 240 to 280 ps (worst 289.8 ps against 276.9 ps) and
  one node bus repeater input at 325.3 ps.
* ``drc`` found 5 markers of V7.M7.EN.1 on the 432 windows it drew, all at
  y = 278.78 um under the notch's south edge, where the topmost M8 strap
  meets the single-track M7 gap straps at their ends. The first pass's grid
  had none, so the last grid change brought them in.

The own checks on the same layouts: scan flush through 2 of 2 tile chains
and 32 of 32 top chains, with each broken copy caught; SLVT 24.3% (tile),
5.0% (top) and 22.7% (block); the abstract passes all 16 floorplan rules;
the IR sum is 0.99 to 1.33% over the twelve tiles. Flat timing
(``runs/flat_timing_obt_top.rst``) passes setup in both modes at SS and FF,
and every path across a tile boundary holds by +66.7 ps or more. It misses
hold on ``node1_data`` ports to ``u_intake1`` flops, -7.8 ps at SS (one
endpoint) and -10.4 ps at FF (491), because it counts the tiles' registers
into the mean clock arrival that the port budgets count from, 31 ps (SS) and
19 ps (FF) earlier than the top's own mean. These misses, the flow-to-sign-off
figures of run 11 and the two sign-off items stand in ``signoff/pending``.
