Whole sign-off of both levels
=============================

``make signoff`` ran once from a clean clone at commit ``aba24ca``, with
``build/`` an empty folder. It rebuilt the tile from its RTL to GDS and views,
signed it off, rebuilt the top to GDS and views, and ran the own checks. Its
summary is ``runs/signoff_all_summary.txt``. Before the top's sign-off step,
the clone was moved on to ``9a98a33``, which adds the pending list and
pictures and changes no flow, RTL, bench or constraint file.

The clone's final DEF of both levels and the top's netlist are the same,
byte for byte, as those of the working tree's own build (DEF headers aside),
so the top's whole sign-off run in the working tree (``runs/signoff_obt_top.txt``)
judges the same layout.

Steps
-----

===============  =========  ==================================================================
step             verdict    note
===============  =========  ==================================================================
tile layout      pass       177 s, RTL to GDS and the three views
tile sign-off    PASS       27 checks passed, 7 not applicable (48 min)
top layout       pass       376 s, synthesis to GDS and views, 0 router faults
top sign-off     error      the clone's ``build/signoff/obt_top`` held files of an earlier,
                            stopped run, and the command refused the folder. The step was
                            run again by hand after the folder was emptied; it was still
                            in its DRC at landing.
kept mutants     pass       4 patches caught, the survivor case reported
top floorplan    pass       outline, notch, orientation, channels, pins, layers
scan flush       pass       tile 2 of 2 chains, top 32 of 32, broken copies caught
flat timing      fail       needs the top's sign-off figures, which the clone had not
                            written. Run again in the working tree once the top's sign-off
                            ended, with that sign-off's extracted SPEF of the top at each
                            corner (below)
tile end-fed IR  FAIL       1.97% against 1% (R10)
IR drop sum      fail       run again by hand once the top's IR existed (below)
SLVT share       pass       tile 23.6%, top 8.5%, block 22.5% of cells
hand-off         pass       GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC of both levels
===============  =========  ==================================================================

Top sign-off
------------

Run in the working tree on the same layout, ``signoff run signoff/obt_top.toml``:

=====  ======  =============  ============  ============
mode   corner  setup ps       hold ps       hold TNS ns
=====  ======  =============  ============  ============
func   SS      +2.8           +20.3         0
func   TT      +144.5         +14.8         0
func   FF      +195.0         +9.4          0
shift  SS      +1,978.5       -46.4         -0.288
shift  TT      +2,254.5       -33.9         -0.196
shift  FF      +2,397.8       -30.5         -0.174
=====  ======  =============  ============  ============

Setup is the sign-off's setup slack figure, the worst of register and output
paths. The shift figures at SS and FF are those of the sign-off column in
``runs/flat_timing_obt_top.rst``, and TT is the same run's figure. In shift
the worst setup paths end at ``scan_out`` (``g_tile[6]`` ``scan_out[1]`` to
``scan_out[13]``). The worst shift paths between registers have +2,484,
+2,622 and +2,697 ps.

Passed: lock, size, structure, placement, design, equiv, crossings, rtl,
parasitics, corners, lvs, coverage, grid, power, macros, bench, routing,
exceptions, clocks, constrained, sdc, gatesim, mutants (top draw 29 of 30,
control 20 of 20), drc (432 of the die's 2,160 windows drawn; 256,156 markers
in 15 rules that stock blocks break too) and levels. The run ended with
SIGNOFF FAIL. Failed, each now in ``signoff/pending`` (the run had started
before the rows were written):

.. code-block:: text

   fail slew/func/SS: 2018 pins over; worst bus_south_35166/A 0.9488 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: ray_config, ray_tag[5], ...
   fail hold/shift/SS: -0.046373 ns, scan_in[16] to u_merge1.u_output.head_q[60]$_DFF_P_/SI; 9 of 31848
   fail drop/VDD: 8.2289 % (at most 2), 57.6 mV at clkbuf_2_0_0__09236_ (175.608, 204.93)
   fail drop/VSS: 8.7083 % (at most 2), 61 mV at clkbuf_leaf_5__09214_ (175.554, 280.8)
   error record: runs/signoff.csv has no row for obt_top: run once with --record, and commit it

* Slew. The node bus and column repeater wires stay dont_touch from placement
  on, so repair leaves their slew. A run that opened them to repair after the
  clock tree added 11,157 buffers on 5,612 nets, and detailed routing stood at
  about 3,000 faults, so it was taken back. The cure is a launch buffer at
  the register copy for each far-column branch, which the bus script can
  place with the repeaters.
* Port buffers and shift hold. The flow buffers no input under case
  analysis, so the ``scan_in`` ports drive the first flop of each chain
  directly, and repair had removed the buffers of ``ray_valid``,
  ``ray_config`` and two tag bits. The layout flow's own timing of the
  ``scan_in`` paths in shift read +10 ps where the sign-off reads -46 ps. A
  delay cell at each ``scan_in`` port cures both.
* IR drop. The spine has M7 straps only in the tile channels, so the middle
  of each band is fed over about 50 um of sparse M6.
* Record. The top has no row in ``runs/signoff.csv`` yet. A whole run takes
  2.4 hours (2 of them in DRC), and one with ``--record`` is still to come.

Flat timing
-----------

``make flat-timing``: the top's signed-off netlist with the tile's signed-off
netlist in each of the twelve instances, each copy's SPEF by ``-path``, and the
top's own sign-off SPEF (``runs/flat_timing_obt_top.rst``):

=====  ======  ==========  =========  ============  ==================
mode   corner  setup ps    hold ps    hold TNS ns   against sign-off
=====  ======  ==========  =========  ============  ==================
func   SS      +3.8        +20.2      0             +1.0 / -0.1 ps
func   FF      +189.0      +9.4       0             -6.0 / 0.0 ps
shift  SS      +1,932      -51.4      -0.337        -46.8 / -5.0 ps
shift  FF      +2,378      -26.3      -0.140        -20.2 / +4.2 ps
=====  ======  ==========  =========  ============  ==================

Flat timing misses on the same ``scan_in`` paths as the sign-off, with one
endpoint more at SS. The flat run counts the tiles' registers into the mean
clock arrival that the port budgets start from, 4.8 ps earlier at SS and
5.1 ps later at FF than the top's own mean, and that moves its port paths by
as much. The run on the layout flow's own SPEF of the top gave func SS setup
+14.2 ps and FF hold +10.1 ps.

IR drop of tiles and top
------------------------

``make ir-check`` adds the drop of the tile fed at the top's via stacks (13.8 mV
VDD, 13.4 mV VSS) to the top's drop at each tile:

========  =========  ==========  ==========  ========
tile      position   top VDD mV  sum VDD mV  sum %
========  =========  ==========  ==========  ========
0         corner     26.4        40.2        5.74
3         interior   22.3        36.1        5.16
6         corner     12.1        25.8        3.69
10        interior   18.9        32.7        4.67
========  =========  ==========  ==========  ========

The table shows VDD for four of the twelve tiles. Over all twelve tiles and
both nets the sums run from 3.29% (tile 4, VSS) to 5.74% (tile 0, VDD), and
on VDD alone from 3.42% (tile 7) to 5.74%. Every tile is over the 3% rail
limit, and the tile alone is over its 1% share.

The check compares the worst corner tile with the worst interior tile. On
VDD, corner tile 0 drops 1.11 times as much as interior tile 3, and that ratio
holds for this pair only. The other corner tiles, 6 and 9, drop less on VDD
than tile 3. On VSS the pair is tile 6 against tile 3, at 1.42 times. No tile
comes near the fourfold drop of R10, but the grid above the tiles is too thin.

Not run or not finished
-----------------------

* The clean clone's own top sign-off was still in its DRC at landing; the
  working tree's run on the same layout is complete.
* Gate-level runs of the two new bench cases were part of the sign-off's
  gatesim (24 of 24 passed); no timing-annotated simulation was run.
