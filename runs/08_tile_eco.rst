Tile routed-layout ECO
======================

The signed-off tile held hold at FF by only +5.2 ps, on ``cfg_miss[14]`` into
``miss_q[14]``, and flat timing can read a hardened block 4 to 6 ps worse than
the block alone. The hold repair before routing had aimed at 20 ps, but the
port paths lost most of it to the routed wires. The tile flow now has an ECO
step after detailed routing, like the top's, which repairs on extracted
wires, routes the changed nets again and writes ``eco.rpt`` (Tools, section
Routed-layout ECO). Its margins are 12 ps for hold and 5 ps for setup, so it
spends nothing on setup at SS (+7.8 ps in the flow).

The slice flops are marked dont_touch and fixed again before the first round,
and the step fails if any of them moved or changed its cell. The slice report
now also counts resized bits and gives the worst displacement, and
``tile-final-checks`` keeps it beside the final DEF for the hand-off.

Run
---

``make tile-final TILE_THREADS=4 TILE_ROUTE_THREADS=4`` from the synthesis
netlist of the signed-off tile took 150 s from placement to GDS, of which the
ECO took 14 s. The placement is the same as the signed-off tile's, byte for
byte (DEF headers aside), and the routed layout before the ECO times the same
as the sign-off did. ``tile-views`` took 17 s. Repeated at commit ``e5cc2f3``,
the run gave the same final DEF in 155 s.

.. code-block:: text

   func before the ECO
   corner     setup ps    hold ps
   slow           +7.8      +20.2
   fast         +129.4       +5.2
   cells 43960

   func after the ECO
   corner     setup ps    hold ps
   slow           +7.8      +28.4
   fast         +129.4      +14.3
   cells 43961

   slice flops 585, moved or resized 0

The shift round found nothing under the margin. Two cells changed: the port
buffer of ``cfg_miss[8]`` went from BUFx2 LVT to BUFx4 RVT, and a BUFx2
follows the port buffer of ``cfg_miss[14]``. Three nets were routed again,
with no router fault.

Results
-------

Sign-off figures come from ``signoff run signoff/obt_tile.toml --only
slack,electrical`` on the new layout. The figures before are those of the
whole sign-off in run 07. The flow's figures come from its final timing
report.

==============================  ========================  ========================
figure                          before                    after the ECO
==============================  ========================  ========================
flow setup, SS / FF             +7.8 / +130.1 ps          +7.8 / +130.1 ps
flow hold, SS / FF              +21.1 / +5.3 ps           +29.3 / +14.4 ps
sign-off setup, SS / TT / FF    +13.8 / +89.6 / +130.0    +13.8 / +89.6 / +130.0
sign-off hold, SS / TT / FF     +23.0 / +12.1 / +5.2      +26.9 / +17.6 / +13.4
shift hold at FF (sign-off)     +5.2 ps                   +13.4 ps
electrical (slew, capacitance)  pass                      pass, worst slew 0.278 ns
router faults                   0                         0
slice bits within 1 um          585 of 585                585 of 585 (100%)
slice bits resized              not counted               0
worst slice displacement        0.000 um                  0.000 um
cells                           43,960                    43,961
==============================  ========================  ========================

The slice report at the hand-off is kept as ``runs/slices_obt_tile.txt``.
Its last lines:

.. code-block:: text

   SLICE bits 585 within_1um 585 share 100.00% worst_um 0.000 resized 0 target 98%
   SLICE PASS

Failing once
------------

``make tile-slices-broken`` writes two copies of the final DEF into
``build/checks/`` and runs the slice report on each. Both fail as they must:

.. code-block:: text

   u_slab.slice_entry_x_q     35       0        0     1.500
   SLICE bits 585 within_1um 550 share 94.02% worst_um 1.500 resized 0 target 98%
   SLICE FAIL

   u_slab.slice_entry_x_q     35      35       35     0.000
   SLICE bits 585 within_1um 585 share 100.00% worst_um 0.000 resized 35 target 98%
   SLICE FAIL

The same target with ``SLICE_BREAK_WORD=u_slab.slice_slab_dir_q``, a column
of 6 bits, fails, because the report then passes at 98.97%. A sites file
without its cell column stops the report with exit 2. ``make handoff``
failed with the slice report removed and passed with it in place.

Faults found on the way
-----------------------

* The detailed-routing stage does not set the barred cells, so the first ECO
  run sized both port buffers to HB2xp67 delay cells, which the tile bars. Its
  sign-off hold at FF was +13.7 ps. The hook now bars them itself. That first
  run's sign-off report was lost, because a second run was started into the
  same folder, which it empties, and stopped.
* ``extract_parasitics`` without ``-for_timing`` leaves the timer without
  wires, and the port budgets read before an extraction come from a tree
  without wires (+5.6 ps at FF instead of +5.2). The hook extracts with
  ``-for_timing`` before it reads the constraints.
* In a trial on the same routed layout without ``-hold_missed_only``, the
  repair sized 2,461 cells and added 408 buffers for the two ends under the
  margin, and took hold at FF to +18 ps.

Not checked
-----------

Only the slack and electrical groups of the sign-off ran on the new layout.
DRC, LVS, equivalence, IR drop, the Vt share and flat timing at the top were
not run again. The top was not placed against the new tile views, and the
hand-off was checked with the top's views of the main build.
