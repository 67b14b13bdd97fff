Three levels from a clean clone
===============================

``make signoff`` with ``RECORD=1 RELEASE=1`` ran on a clean clone of
``af0dde9`` from 06:10 UTC on 2026-12-26, with no step by hand. It builds
the tile and both tops from the checkout, runs each level's whole sign-off
and the own checks of both tops, and then each level's release run. The
summary is ``runs/signoff_all_summary_run15.txt``.

Rebuilt layouts
---------------

Release 1.0's layouts rebuilt to the byte. The GDS files of release 1.0 hold
the time stamps of their build; the flow now writes one fixed date
(``scripts/gds_stamp.py``), and with that date written into release 1.0's
copies they equal the rebuild too. ``obt_top16`` rebuilt equal to the
working tree's layout of run 14.

=================================  ===========================================
file                               against
=================================  ===========================================
``obt_tile.def``                   release 1.0: identical
``obt_tile.gds``                   release 1.0: identical once stamped (3,168
                                   bytes of time stamps differ before)
``obt_top.def``, ``obt_top.v``     release 1.0: identical
``obt_top.gds``                    release 1.0: identical once stamped (3,720
                                   bytes of time stamps differ before)
``obt_top16.def``, ``.gds``,       run 14's working layout: identical
``.v``
=================================  ===========================================

DRC beyond the sampled windows
------------------------------

The sign-off's DRC runs the deck on a sample of windows. On release 1.0's
top layout we ran the ``drc`` check twice more, each with a draw of its own
(``signoff run signoff/obt_top.toml --only drc --seed 2`` and ``--seed 3``,
each with its own ``--out``):

=======  ===========  ==========  ==========================  ==========
draw     windows      markers     markers of the stock rules  time
=======  ===========  ==========  ==========================  ==========
seed 2   432 of 2160  0           308,590 (not judged)        5,813 s
seed 3   432 of 2160  0           316,708 (not judged)        5,905 s
=======  ===========  ==========  ==========================  ==========

Neither found a marker, so ``obt_top`` needs no fix and is not signed off
again for release 1.1. The same two draws on ``obt_top16`` were started
beside its first sign-off run, at 3 cores each. Its sample is 680 windows,
and after about 20 minutes each draw had reached 39 of them, which puts a
draw at several hours on the cores left to it. We stopped them to give the
cores to the clean clone's runs.

The two draws on ``obt_top16`` ran after the tag, on 2026-12-26 from 09:32
to 10:39 UTC, side by side at 7 cores each with the machine otherwise idle
(``signoff run signoff/obt_top16.toml --only drc --seed N -j 7``, each with
its own ``--out``). They read the files that the release run read, whose
DEF and GDS the clean clone rebuilt to the byte (the same SHA-256 in both
reports; ``runs/drc_seeds_obt_top16.txt``):

=======  ===========  ==========  ==========================  ==========
draw     windows      markers     markers of the stock rules  time
=======  ===========  ==========  ==========================  ==========
seed 2   680 of 3400  0           521,198 (not judged)        3,968 s
seed 3   680 of 3400  0           521,223 (not judged)        3,990 s
=======  ===========  ==========  ==========================  ==========

Neither found a marker, so ``obt_top16`` needs no fix, and release 1.1
stands as tagged.

Sign-off and own checks
-----------------------

Every step up to the release runs passed (``runs/signoff_all_summary_run15.txt``):

===================  ========  =========  =================================================
step                 verdict   time       result
===================  ========  =========  =================================================
tile-layout          PASS      268 s      tile to GDS, views, final extraction
top-layout           PASS      577 s      obt_top to GDS, views (func and shift)
top16-layout         PASS      929 s      obt_top16 to GDS, views (func and shift)
tile-signoff         PASS      2,014 s    SIGNOFF PASS obt_tile, 26 checks
tile-endfeed         PASS      742 s      SIGNOFF PARTIAL, the ``ir`` check alone
top-signoff          PASS      3,985 s    SIGNOFF PASS obt_top, 29 checks
top16-signoff        PASS      4,686 s    SIGNOFF PASS obt_top16, 29 checks
mutants              PASS      121 s      kept mutant patches
top-floorplan        PASS      12 s       both tops' routed DEFs and the bad case
scan                 PASS      111 s      both tops' 32 chains, stitch tables, bad cases
flat-timing          PASS      272 s      both tops with their tiles
flow-timing          PASS      54 s       36 figures within 1.7 ps of sign-off
abstract             PASS      273 s      both tops' LEF, views in func and shift
ir-drop              PASS      4 s        12 and 16 tiles within 3%
vt-share             PASS      3 s        both blocks under 25% SLVT
hand-off             PASS      3 s        ``build/handoff`` and ``build/handoff16``
===================  ========  =========  =================================================

The whole run took 135 minutes to this point. ``obt_top16``'s sign-off
figures:

=======  ============================  ======================
mode     setup SS / TT / FF (ps)       hold SS / TT / FF (ps)
=======  ============================  ======================
func     +17.6 / +138.0 / +197.4       +22.6 / +16.4 / +10.2
shift    +2025.3 / +2293.2 / +2425.9   +22.6 / +16.4 / +10.2
=======  ============================  ======================

The clock tree's own report (``runs/clock_obt_top16.txt``, written by
``flow/top/cts_repair.tcl`` after the tree) gives the latency from 178.5 ps
at a tile's clock pin to 567.7 ps at the top's latest register, with the
tiles' pins driven early by their own insertion delay; sign-off reads the
top's registers within 43.7 ps of each other. It sustains 2,000 node tests
per kilocycle at 33 cycles of latency, draws
288.4 mW, drops 1.54% (VDD) and 1.41% (VSS) in the top's grid and 0.91 to
1.33% summed at its tiles, and its worst slew is 247.8 ps against a tile
pin's 257.7 ps at SS. The DRC drew 680 of 3,400 windows and found no
marker. The mutant draw caught 26 of 30; three of the four survivors are
caught by the bench since (``doc/verification.rst``).

Release runs
------------

The script then started the three release runs side by side, ``obt_top16``'s
at 7 cores. Its sign-off had taken 78 minutes at 8 cores, and the session
did not have room for that again after the three, so the three were
stopped by hand after 74 s, and the summary counts them as failed. The
release runs of ``obt_tile`` and ``obt_top`` passed in run 13 on the same
layouts. For ``obt_top16`` we started its release run again
at 08:11, at 10 cores, in a clone of ``af0dde9`` whose build folder holds
the working tree's layout of run 14, which the clean clone had rebuilt to
the byte, with the figures that this run recorded (committed in
``04253d4``). It passed at 09:18 (``runs/signoff_release_obt_top16.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3993 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS obt_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is therefore ``af0dde9``: ``obt_top16`` with its release run
passed, and ``obt_tile`` and ``obt_top`` as released in 1.0, rebuilt to the
byte.

