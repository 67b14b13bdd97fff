Three levels from a clean clone, with the release runs
=======================================================

``make signoff`` with ``RECORD=1 RELEASE=1`` ran on a clean clone of
``0e184eb`` from 10:55 UTC on 2026-12-26, with no step by hand up to the
release runs. That commit changes no RTL, constraint or layout setting
against release 1.1 (``af0dde9``). It adds records, documents, the bench's
tile vectors and the survivor proofs. The summary is
``runs/signoff_all_summary_run16.txt``.

Rebuilt layouts
---------------

Every layout rebuilt to the byte against the working build, which holds
release 1.0's tile and ``obt_top`` and run 14's ``obt_top16``:

* ``obt_tile.def``, ``obt_top.def`` and ``obt_top.v`` are identical.
* ``obt_top16.def``, ``obt_top16.gds`` and ``obt_top16.v`` are identical.
* ``obt_tile.gds`` and ``obt_top.gds`` are identical once release 1.0's
  copies carry the fixed date (``scripts/gds_stamp.py``).

Sign-off and own checks
-----------------------

===================  ========  =========  =================================================
step                 verdict   time       result
===================  ========  =========  =================================================
tile-layout          PASS      209 s      tile to GDS, views, final extraction
top-layout           PASS      424 s      obt_top to GDS, views (func and shift)
top16-layout         PASS      725 s      obt_top16 to GDS, views (func and shift)
tile-signoff         PASS      1,904 s    SIGNOFF PASS obt_tile, 26 checks
tile-endfeed         PASS      800 s      SIGNOFF PARTIAL, the ``ir`` check alone
top-signoff          PASS      4,380 s    SIGNOFF PASS obt_top, 29 checks
top16-signoff        PASS      4,960 s    SIGNOFF PASS obt_top16, 29 checks
mutants              PASS      113 s      kept mutant patches
top-floorplan        PASS      10 s       both tops' routed DEFs and the bad case
scan                 PASS      118 s      both tops' 32 chains, stitch tables, bad cases
flat-timing          PASS      257 s      both tops with their tiles
flow-timing          PASS      60 s       both tops and the tile against sign-off
abstract             PASS      257 s      both tops' LEF, views in func and shift
ir-drop              PASS      4 s        12 and 16 tiles within 3%
vt-share             PASS      4 s        both blocks under 25% SLVT
hand-off             PASS      3 s        ``build/handoff`` and ``build/handoff16``
===================  ========  =========  =================================================

Each level's lines of verdicts (check, verdict, items) equal run 15's
excerpts (``runs/signoff_obt_*.txt``). With ``RECORD=1`` the runs rewrote
``runs/signoff.csv`` unchanged, so every recorded figure equals run 15's.

The sign-off's mutant draw of ``obt_top16`` ran this time on the bench
with the tile vectors. It caught 29 of 30 and 20 of 20 control mutants;
two control mutants were set aside by the sign-off's own rule and redrawn.
The one survivor is survivor 2 of run 14, the reciprocal's ``inexact``
stuck at 1 in tile 6, which the survivor proofs show changes no output in
function mode (``doc/verification.rst``).

Release runs
------------

The script then started the three release runs side by side (tile at 3
cores, ``obt_top`` at 5, ``obt_top16`` at 7). At 13:15, seven minutes in,
the machine's 47 GB ran out. The kernel killed ``obt_top16``'s run (12 GB
resident) just after its bench check had passed, and the summary counts it
as failed. The other two went on:

* ``obt_tile``: **SIGNOFF PASS**, 27 checks, in 2,606 s.
* ``obt_top``: **SIGNOFF PASS**, 30 checks, in 4,816 s.

Both have the same lines of verdicts as release 1.0's release runs (run 13,
``runs/signoff_release_obt_tile.txt`` and ``..._obt_top.txt``), with record
17 of 17 each. The script's summary ends with one failed step, the killed
run.

``make signoff`` now runs the tile's and ``obt_top``'s release runs side by
side and ``obt_top16``'s after them, on 12 cores (``411d38d``). That order
has not yet run end to end.

``obt_top16``'s release run was started again by hand in the same clone at
13:32, at 7 cores, beside the other two (``signoff run
signoff/obt_top16.toml --release -j 7``). It passed at 15:00, with the same
lines of verdicts as run 15's release run (``runs/signoff_release_obt_top16.txt``):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS obt_top16: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So every level's release run passed on layouts rebuilt from a clean clone,
and only ``obt_top16``'s was started by hand.

``obt_top16``'s release run of run 15 (``runs/signoff_release_obt_top16.txt``)
judged the same files: this clone rebuilt its DEF and GDS to the byte.
