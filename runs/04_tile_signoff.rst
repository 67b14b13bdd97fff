Tile to GDS and the first whole sign-off run
============================================

The tile runs from placement through the clock tree, post-tree repair with
the SDC read again after the tree, global and detailed routing on M1 to M6,
fill and GDS in about four minutes on eight threads. Its routed views (LEF
and Liberty at SS, TT and FF) are each written in a session with one corner
loaded, from the SDC without its driving cells.

The first whole sign-off run found four faults in the flow, each fixed before
the next run:

* setup repair had swapped cells to SLVT until 26.6% of the cells were SLVT.
  The flow's power recovery stops with two corners loaded, so a loop after
  repair puts the SLVT cells with the most slack back to RVT under
  incremental timing, down to 22.5% before routing,
* one scan-enable leaf buffer drove nearly 100 slice flops, and 1,215 scan
  enable pins were over the 0.32 ns slew limit (worst 0.376 ns). The leaf bin
  was cut from 8.64 to 6.48 um, and the worst slew is 0.278 ns,
* the scan-enable tree gave a net and a cell the same name, which the logic
  checks could not read, and
* the tile configuration gave no port budgets, so the ``sdc`` check failed
  (the budgets are now written in ``signoff/obt_tile.toml``).

Gate simulation then failed every run at the first edge from random start
states, on a check in the top's dispatcher whose registered reset can read as
released before any reset. The checks are now armed by a word that only a
reset loads.

===================  ==========  ==========  ====================================
mode and corner      setup ps    hold ps     note
===================  ==========  ==========  ====================================
func SS              +13.8       +23.0       worst: ``take1`` into the node buffer
func TT              +89.6       +12.1
func FF              +130.0      +5.2        worst hold: ``cfg_miss`` to ``miss_q``
shift SS             +2,684.8    +23.0
shift FF             +2,801.0    +5.2
===================  ==========  ==========  ====================================

================================  ========================================
figure                            value
================================  ========================================
router violations                 0
clock latency and skew            209 ps, 30.7 ps (port skew 18.5 ps)
clock slew at the registers       28.4 ps
slice bits within 1 um            585 of 585 (100%)
SLVT share                        23.6% of 42,628 cells
die, utilization                  104 x 91.8 um, 72.2%
power at TT, workload             11.35 mW
================================  ========================================

Not judged here: the DRC check samples 36 of 110 windows, and the 15,511
markers of the 12 rules that stock blocks also break are counted apart. The
``rtl`` check proves all but 336 of 24,352 points; those rest on random
cycles. The hold of +5.2 ps at FF is thin against the 4 to 6 ps that flat
timing can take from a hardened block.

Final run
---------

With the checks armed by reset, the whole run at commit ``fcbd99c`` gives
SIGNOFF PASS for ``obt_tile``: 26 checks passed and 8 were not applicable
(``runs/signoff_obt_tile.txt``). Its figures are recorded in
``runs/signoff.csv``. The run took 45 minutes on three cores.
