Verification
============

We verify the block against two models of the specification's arithmetic: a
SystemVerilog package (``tb/obt_model_pkg.sv``) that the benches call, and an
exact rational model in Python (``tests/model/obt_exact.py``) that generates
the vector files. The two were written apart and agree on every vector.

Benches
-------

=============================  ===============================================
bench                          what it checks
=============================  ===============================================
model check                    the package against 41 hand-worked answers,
                               5,000 IEEE FP32 subtractions, 2,000 node
                               vectors and 2,383 edge vectors
unit benches                   front end, rotation row, subtractor,
                               reciprocal, slab, sorter, tile and top against
                               the model or a stand-in tile
top-level bench (12 runs)      the whole block against the model, per-ray
                               order, no loss, no X, ready during reset
16-tile bench (12 runs)        the same bench around ``obt_top16``
                               (``tb/obt_tb16.sv``), ``TILES`` = 16
four-state simulation          no valid or ready output unknown after reset,
                               from X and from a random start
=============================  ===============================================

The bench is locked as released: ``tb/`` and its data files in
``tests/cases/`` (known answers, model, edge and tile vectors) are those of
the specification, and ``signoff lock`` checks them, so release 1.2 was
verified on release 1.1's bench unchanged. The power figure comes from its
``workload`` run.

The top-level bench is the sign-off bench of both tops, with ``TILES`` = 12
around ``obt_top`` and 16 around ``obt_top16``. Cases that name a missing
tile apply only below sixteen tiles; at sixteen the config run's reserved
results of group 1 use slots 6 and 7 of tiles 8 to 11, and at twelve tiles
every run drives exactly what it drove before (every port value at every
edge hashes equal on all twelve runs). Its runs and their figures at the
commit named in the README:

=================  =============================================================
run                content
=================  =============================================================
workload           sustained rule, 12-cycle traversal step, 1,500 per kilocycle
                   (2,000 at sixteen tiles)
latency            every tile from both ports, 33 cycles
ordering           R1, R2, the node and ray-load deadlock (S1), a load followed
                   at once by a node that reads every beat
backpressure       results held off 500 cycles, a tile with all six slots full
config             packets mid-workload, S3, the timing of an idle packet, sort
                   disabled (S5), reserved nodes held in the responders across
                   a miss-distance change, and a packet behind one to eight
                   reserved results of each group with the result ports held
reserved           reserved slots and missing tiles, reserved ray loads
pairing            random port pairing, 1,500 per kilocycle (information)
back_to_back       R7 and R9
known              the known answers and 2,000 model vectors
edges              2,383 edge vectors (overflow, sticky bits, subnormals, RD32)
reset              reset in mid-traffic, first cycle after reset, minimum length
random             a long random mix with loads, packets and backpressure
=================  =============================================================

Every run also checks the ray port's turnaround after a load with a valid
tag. A load taken at edge A has its first beat in the bus register at edge
A+1 and its last beat written by the tile at edge A+5. The tile's
``ray_done`` flop is seen in the next cycle, so the west register can empty
at edge A+6 at the earliest, and ``ray_ready`` (a flop) must not be sampled
high before edge A+7. The RTL takes eight edges, one more for the registered
done pulse.

Mutants and weaknesses
----------------------

The sign-off mutation draw at both levels passes its bars. Each survivor of a
draw is either caught by a directed case or shown to change no output. The
mutants that survived earlier draws are kept as patches in
``tests/cases/mutants``, each naming the runs that must catch it.
``tests/run_mutants.sh`` first runs the named runs on the unchanged RTL,
which must pass. It then applies every patch to a copy of ``rtl/`` under
``build/``, builds the bench without the RTL assertions (as the sign-off
does), and fails when a named run still passes, when a patch does not apply
or when the bench does not build. With ``--self-test`` it is given
``tests/cases/mutant_survivor.patch``, a mutant that changes no output, and
passes only when that mutant is reported as a survivor.

==========================  ============================================  ============
patch                       mutant                                        caught by
==========================  ============================================  ============
``ray_done_early``          ``ray_done`` after beats 0 to 2 of a load     every run
                            (``obt_ray_store``), every tile               with a load
``responders_empty_stuck``  packet applied while an answer waits in a     config
                            responder (``obt_top``)
``has_space_stuck``         tile 5 starts a node with no place in its     backpressure
                            result queue (``obt_result_queue``)
``rd32_gap6_stuck``         RD32 of entries between 2^-221 and 2^-190     edges
                            in tile 7 (``obt_rd32``)
==========================  ============================================  ============

The early ``ray_done`` empties the west register at the edge that writes
beat 3. A younger node of the slot reads the ray at least two cycles later,
so every result stays right and only ``ray_ready`` rises two edges early.
The turnaround check catches it in every run that loads a ray.

A reserved answer takes the miss distance when it leaves the responder, so a
packet applied while an answer still waits there changes that answer. The
earlier case sent eleven results per group, which left reserved nodes in the
skids, and those alone held the packet. The new case steps the depth from one
to eight. At five and six results the last answers wait in the responder with
both skids empty, and the mutant returns the new miss distance for them.

The config run also checks an idle packet at the ports. With the packet
taken at edge A, both node readies and ``ray_ready`` must be low at edges A+1
and A+2 and high at A+3, and a node held valid on each port must be taken at
A+3 with the answer of the new configuration. The bad input
``tests/cases/config_apply_next_edge.patch`` applies an idle packet one edge
early, which leaves the node readies low for one cycle. Given to
``tests/run_mutants.sh``, it passed the config run before this check was
added and fails it since.

The result-queue and RD32 mutants of older draws are caught by the runs as
they stand. A tile with every slot full and three more nodes waiting for each
overflows its queue, and the tiny-entry edge vectors reach the subnormal
shift.

The subtractor mutant of tile 6 (``obt_fp32_sub``, trailing-zero count of
the subtrahend, bit 21 read as 20) changes no output. It acts only when the
subtrahend is aligned by exactly 23 places and its lowest set significand bit
is bit 21, and it then sets the sticky bit below a round bit that is already
1. The binary32 rounding changes only in a tie after a one-place
normalization, where the difference's significand is ``FFFFFD`` or
``FFFFFF``, and the W16 rounding takes both neighbours up to the same value.
The overflow flag can differ only for a difference of at most 2^127, which is
never infinite. A bit-exact C copy of the subtractor and its W16 rounding,
run over 2^27 operand pairs that the mutant reaches (every minuend
significand, both signs, normal and subnormal subtrahends, at four exponent
pairs including the largest), found no difference in the W16 value or the
overflow flag.

With these cases the sign-off draw (lock, design, bench and mutants) gives:

=====  ==================  ==================  ===============================
level  all mutants         control mutants     survivors
=====  ==================  ==================  ===============================
tile   30 of 30 (was 30)   20 of 20 (was 19)   none
top    29 of 30 (was 28)   20 of 20 (was 20)   the subtractor mutant of tile 6
=====  ==================  ==================  ===============================

At sixteen tiles (``obt_top16``, run 14) the draw caught 26 of 30 and left
four mutants inside single tiles, which the tile's own draw catches at its
level. Three of them needed operands that the shared vector lists sent to
other tiles only, so the edges run now also sends 21 node tests
(``tests/cases/tile_vectors``: slabs behind the origin, near planes at
extreme scales, directions in the lowest binades, answers from the exact
model) through every tile at sixteen tiles:

========  ====================================================  ===============================
survivor  mutant                                                now
========  ====================================================  ===============================
5         tile 6, ``obt_interval``, ``!magnitude_less`` stuck   edges fails (10 errors)
          at 1 (``exit_xy``)
8         tile 12, ``obt_plane_sub``, grid exponent bit 6       edges fails (14 errors)
          stuck at 1
19        tile 10, ``obt_fp32_normalize``, value bit 24 stuck   edges fails (4 errors)
          at 0 in the zero-exponent test
2         tile 6, ``obt_reciprocal``, ``inexact`` stuck at 1    survives; proved to change no
                                                                output in function mode
========  ====================================================  ===============================

Each was shown on a copy of the RTL with that instance mutated and with the
sign-off's own repeat command on the new bench. In run 16 the sign-off's
draw ran again on the new bench: it caught 29 of 30 and 20 of 20 control
mutants (two control mutants set aside by its own rule and redrawn), and
survivor 2 is the one left.

Survivor 2 changes no output in function mode (``scan_en`` low), by two
property proofs in ``tests/formal`` (``make survivor-proof``, SymbiYosys with
Yices, about 20 s together with the copy-enable proof below):

* ``obt_reciprocal_inexact``: given a first cycle, two more steps and a
  finish on a divisor that does not change over those four cycles, the
  remainder at every finish is non-zero unless the divisor's significand is a
  power of two, whose rounding does not read it. ``inexact`` is read only at
  a finish, so stuck at 1 it changes nothing. The check is bounded (20 steps
  of a model with both clock edges), from an arbitrary state of the divider;
  it is complete because the first cycle overwrites the remainder, so nothing
  before it reaches the finish.
* ``obt_tile_divider_schedule``: from reset, whatever the start queue and the
  result queue do, each of the tile's three dividers gets exactly that: at
  every finish, a first three cycles before, steps in those three cycles and
  no load of the direction register's clock gate in them. Proved for all time
  by induction (depth 16). The harness reads the enables from the RTL; that
  each divider reads the direction register of its axis is taken from the
  RTL, not proved.

Both have covers that reach a finish, so neither holds vacuously.
``make survivor-proof-broken`` shows each failing on a bad input: a division
that starts from a zero remainder, a tile that may start a node 3 cycles after
the last (4 would still hold here), and a direction register that loads again
while its divider runs (``tests/cases/formal``); without the prover every task
ends as ERROR, and a cover task passes only when it reached every cover of
its harness (seen failing when told to expect one more). Both targets run
in CI. The tile's harness repeats the tile's port list, to leave every input
free; binding it into the tile instead was tried and lost its properties in
the prover's script, which the cover count now catches.

With ``scan_en`` high the RTL opens every clock gate, so the direction
registers load every cycle and the mutant could show. That is not a mode the
RTL has a function for: in the netlist ``scan_en`` high shifts the chains,
and no flop captures function data. The bench holds ``scan_en`` low, as the
function mode requires, so no run of it can catch this mutant, and it stays a
survivor in the sign-off's count. A scan test on the netlist, captured from a
loaded state with a zero remainder, could catch the matching fault; none is
run here.

In the draw the tile's ``ray_done`` mutant fails back_to_back and the top's
responder mutant fails config. The top's survivor is the subtractor mutant
shown above to change no output, which the sign-off's own proof does not
settle within its time limit.

Dispatch copy enables
---------------------

``make survivor-proof`` also proves the enables of the dispatch copies. Each
copy of a port's node bus (one per group of four tiles) loads only for a node
sent into its own group. A copy that loads too often changes no port of the
block, so only the dispatcher's ``copy_load`` assertion and this proof can
see it. The assertion (``g_copy_check[g].copy_load0`` and ``copy_load1``,
with covers of a loading and an idle copy) is compiled into every bench run,
since the simulator keeps concurrent assertions by default. With release
1.1's enable on a copy of the RTL, the ``workload`` and ``latency`` runs
failed on it at once. A mutant that changes only which copies load survives
any bench on the netlist, where the assertion is absent, and is argued by
this proof.

* ``obt_copy_enable``: the two node intakes and the dispatcher, wired as in
  ``obt_top``, with every other input free (``scan_en`` included) and the
  reset assumed low at the first clock edge. After that edge, the enable of
  the clock gate of copy g of port p is high exactly when port p pops a head
  whose tag names a tile of group g, for every group and both ports. The
  take bits of group g are set after an edge exactly when that copy loaded
  at it (an edge in reset loads none). Proved for all time by induction at
  16 and at 12 tiles, depth 12 steps of a model with both clock edges (6
  cycles), in 2 to 4 s each.

The induction needs three invariants, asserted in the harness and proved
with it:

* A valid head or spare entry has the reserved bit of its tag. An entry of a
  tile has the one-hot tile, slot and group of its tag, and a reserved entry
  has no group bit. These registers load behind clock gates without reset.
* The spare entry is valid only with the head.
* No tile has both take bits set. The dispatcher checks this at the clock
  edge only, and an induction may start between edges, so the harness
  checks it in every step.

The dispatcher's own assertions (``no_double_take``, ``no_take_busy``,
``copy_load``) stay in the proof. Its covers are dropped, and the cover task
must reach the harness's own four per group: each port's copy loads, and
stays idle while its port sends. The busy bits are mapped from memories to
registers, and nothing reads the 576-bit data, so no cutpoint is needed.
The depth lets the base case reach two heads of different ages on one tile.
With the arbitration term left out of one enable the proof fails at step 5,
and at depth 4 it ended undecided.

``make survivor-proof-broken`` applies
``tests/cases/formal/copy_enable_send.patch``, port 0's enable of release
1.1 (every copy loads on every send). The proof fails at both sizes with a
counterexample on the first node sent after reset, and the cover tasks fail
too, because port 0's copies then never stay idle. No other harness fails.

What the proof takes without proof:

* Sending is read from the dispatcher's ``pop`` outputs. Whether a head
  should be sent (busy slots, ages, held marks, responders) is left to the
  benches, and the proof shows only that the copies follow ``pop``.
* The property is on the gate's enable pin. That a gated copy holds the
  node's slot and data when its tiles take it, and that each tile reads the
  copy of its own group in ``obt_top``, is not proved.
* The reset block between ``rst_n`` and the intakes is replaced by a free
  reset, and only 12 and 16 tiles are proved.
* The harness reads registers and gate pins inside the RTL by name. A
  renamed signal stops the proof with an error, never a pass.

Own checks beyond the sign-off
------------------------------

Each of these is seen to fail on a bad input, kept in ``tests/cases/`` or
made by the check from a good one, and fails when an input is missing.

=======================  =====================================================  =========================
check                    what it runs                                           bad input
=======================  =====================================================  =========================
scan flush               a marked pattern through every chain of the tile (2)   one flop of a chain
(``scan-tile``,          and of each top with its tiles (32), in the            rewired
``scan-top``,            simulator without delays                               (``scan_breaks.tsv``)
``scan-top16``)
stitch table             every scan flop of a top's netlist listed once, and    a flop listed twice, one
(``scan-table``,         each other row one tile chain                          left out, a row that is
``scan-table16``)                                                               no scan flop
                                                                                (``scan_table/``)
top floorplan            notch share and corner, box, channels, pin edges and   a narrow notch, wide
(``top-final-checks``,   bit order of each top's routed DEF (obt_top16: notch   channels, a large box, a
``top-final-checks16``)  22 to 28%, box at most 332,000 um2)                    ray pin off the spine
                                                                                (``floorplan/``)
flat timing              each top with each tile's netlist and SPEF, func and   23 cases (``flat_*``)
(``flat-timing``,        shift at SS and FF, against the top's own sign-off
``flat-timing16``)
IR drop of tiles         each tile's own drop, fed at the top's via stacks,     a tile over the sum, an
(``ir-check``)           added to the top's drop at the tile; tile share 1%,    unparsed line
                         sum 3%
SLVT share               share of cells and area per level and over the block   an SLVT tile, an unknown
(``vt-check``)                                                                  cell
slice columns            sliced bits within 1 um of their sites in the routed   one column moved by
(``tile-final-checks``)  tile (98%), and none resized                           1.5 um, one given a
                                                                                larger flop
kept mutants             the patches of earlier survivors against the runs      a mutant that changes no
(``mutants-check``)      they name                                              output
survivor proofs          the reciprocal's inexact flag is 1 at every finish     a zero start remainder, a
(``survivor-proof``)     in function mode, and the tile's dividers get the      start 3 cycles after the
                         schedule that this needs, and each dispatch copy       last, a direction reload,
                         loads exactly for its port's node into its group       the old copy enable
                                                                                (``formal/``), no prover
power breakdown          every top cell in one line of the breakdown, the       an unparsed line, an
(``power-breakdown``)    dump annotating 95% of the pins, and the lines         unassigned flop, no dump,
                         adding up to the total                                 no report, low annotation
                                                                                (``power/``)
four-state runs          no valid or ready output unknown after reset           (in the bench)
scan output in function  ``scan_out`` holds its value with ``scan_en`` low, on  ``scan_out[24]`` driven by
mode (``tiles16``)       the RTL in the twelve 16-tile runs (``+scan_hold``)    a node-bus flop
                                                                                (``scan_out_func.patch``)
flow against sign-off    the flow's last timing of each level, every mode and   a figure 6 ps off, an
(``flow-timing-tile``,   corner, on the final extraction's parasitics, within   unparsed line
``flow-timing-top``)     5 ps of sign-off's                                     (``flow_timing/``)
extractions side by      the layout tool's SPEF against the final extraction,   an unparsed ``*D_NET`` or
side (``rc-compare``)    net by net (a record, no limit)                        ``*CAP`` line (``rc/``)
make signoff's step      a step passes on exit 0 and, for a sign-off run,       OPEN, PARTIAL and FAIL
judge                    SIGNOFF PASS only (SIGNOFF PARTIAL with no failed      verdicts; a failed check
``signoff-steps-test``   check for a run of some checks)                        in a partial run
block abstract           outline and notch, pin edges and bit order, supply     two pins swapped, a file
(``lef-check``)          pins on M9, every pin inside the L                     without the macro
views against flat       each top's Liberty against flat timing for a sample    a cut session table, a
(``view-check``,         of port arcs at SS and FF, in func and in shift (a     func view read as shift
``view-check-shift``,    record, no limit)
and ``*16``)
placed tile              the placed tile netlist, scan chains included,         two flops' D inputs
equivalence              against the RTL with ``scan_en`` low, from a held      swapped (made from the
                         reset (``tile-equivalence-placed``)                    good netlist)
=======================  =====================================================  =========================

The constraints set no clock-path slew limit (``set_max_transition
-clock_path``), so no own clock-slew script runs. The sign-off's clocks check
holds the clock-pin slew of both levels.

The figures of these checks are in the run records and the README. They were
run on the layouts of the commit named in the README, not yet on every
landing. In run 13's ``make signoff`` (``RELEASE=1``) on a clean clone of
``ae2b7a3``, release 1.0, every one of them passed, and both levels' release
runs passed with nothing pending. In run 15's ``make signoff`` on a clean
clone of ``af0dde9`` every one of them passed for both tops, and again in
run 16's on a clean clone of ``0e184eb``. The turnaround check and the
config case were not run at gate level. The checks that CI runs are listed
below.

Continuous integration
----------------------

``make ci`` (``scripts/ci.sh``) is the test command of every landing. It
runs one make target a step, in four lanes side by side with 15 threads in
all, prints a line a step and fails when any step fails. The function group
of each sign-off configuration is ``lock``, ``design``, ``bench``,
``mutants`` and ``coverage`` (``FUNCTION_CHECKS``), and each placed level
gets an early run (``signoff run --early``) on the DEF that CI placed.

=============  =======  ==========================================================
lane           threads  steps
=============  =======  ==========================================================
top16          4        ``function-top16``: the function group of ``obt_top16``
top            4        ``function-top``: the function group of ``obt_top``
tile           3        ``model-check``, ``function-tile`` (the function group of
                        ``obt_tile``), ``unit``, ``tiles16`` (the twelve bench
                        runs at sixteen tiles), ``fourstate``,
                        ``rc-compare-broken``, ``signoff-steps-test``,
                        ``survivor-proof``, ``survivor-proof-broken``,
                        ``power-breakdown-broken``
layout         4        ``tile-equivalence`` (synthesized tile),
                        ``floorplan-check`` and ``early-tile`` on the placed
                        tile, ``tile-equivalence-placed``,
                        ``top-floorplan-check`` and ``early-top`` on the placed
                        ``obt_top``, ``top16-floorplan-check`` and
                        ``early-top16`` on the placed ``obt_top16``, ``size``
=============  =======  ==========================================================

Coverage is held to 90% of lines and branches at each level. The floorplan
checks hold each placed top to its notch, box (214,000 um2 for ``obt_top``,
332,000 um2 for ``obt_top16``), channels, pin edges and bit order, and the
placed tile to its floorplan and scan targets. ``tile-equivalence-placed``
proves the last netlist of the tile's flow through global placement, after
the scan swap, the stitch, the scan-enable tree and repair, equal to the RTL.
Its bad case (``tile-equivalence-placed-broken``) takes about 20 minutes and
runs on demand, outside CI.

Known weaknesses
----------------

These are listed as found; none of them fails a check.

* The ECO procedures of ``tools/tile_eco.tcl`` and ``tools/top_eco.tcl``
  repeat each other. Sharing them would change the tile's layout stamp and
  rebuild the signed-off tile.
* ``flow/common/mode_timing.tcl`` repeats the library loading of
  ``flow/tile/views.tcl``, and the kit's cut resistances are listed in
  ``flow/common/final_rc.tcl``, ``tools/rc_variants.tcl`` and
  ``flow/top/ir_probe.tcl``.
* The IR probe of a placed top reads about 7% above sign-off.
* The constraints give output budgets in two forms: as numbers from the
  mean where one corner is timed, through the reference register where the
  flow's repair times several corners. The repair then reads an output's
  setup at the register's early arrival, the stricter of the two.
* Flat timing's sessions do not set ``SIGNOFF_CORNER``, so they time output
  budgets through the reference register, not from the mean.
* The tile's views, against which the top is laid out, come from the layout
  tool's own parasitics (about 11% more wire capacitance than the final
  extraction).
* A few figures come from timing sessions whose scripts are not kept: in
  run 12 the flow's 202 ps and 387 ps on a scan enable tree net and the 19
  bus inputs up to 326.5 ps; in run 13 the top's shift setup at FF with the
  final extraction alone (13.0 ps apart), read with
  ``flow/common/mode_timing.tcl`` on sign-off's SPEF, which the final
  extraction now equals.
* In run 14 the path figures behind each step to the global route of
  ``obt_top16`` (the 130 ps clock leaf at FF, the 183 ps and 78 ps lag of the
  skid registers, the 233 ps ``HB1xp67``, the delay-cell port buffers) come
  from timing sessions on the stage databases whose scripts are not kept.
  The stage reports and the probe's figures beside them are the flow's own.
* ``obt_top16``'s detailed route is ended after its first iteration, and the
  router's closing pass and the ECO's incremental routes clear the rest.
  Why its later iterations stall on M7 shorts at the tiles' east ends, with
  the same loads over a near tile as ``obt_top``'s, was not found.
* DRC of each top's release layout ran on three draws: the sign-off's own
  and two more (``--seed 2`` and ``--seed 3``), which may overlap; 432 of
  ``obt_top``'s 2,160 windows and 680 of ``obt_top16``'s 3,400 each time.
  None found a marker (``runs/drc_seeds_obt_top.txt``,
  ``runs/drc_seeds_obt_top16.txt``). Neither whole die was checked.
