CI checks restored
==================

``make ci`` ran the function group of the sign-off without coverage, had
no function or early run of ``obt_top16``, held ``obt_top16``'s placed box
to 335,000 um2 instead of its goal of 332,000 um2, and did not prove the
placed tile netlist. The specification asks CI for coverage from RTL
freeze on, an early run on every level that it places, the floorplan
targets, and an equivalence proof of the last netlist through global
placement.

Measurements first
------------------

Each new step was first run alone on ``94ee514`` to size the lanes:

====================================================  =======  ==========
step                                                  threads  seconds
====================================================  =======  ==========
``obt_tile`` coverage alone                           4        96
``obt_top`` coverage alone                            4        103
``obt_top16`` lock, design, bench, mutants, coverage  4        986
``obt_top16`` early run on CI's placement             4        about 70
placed tile equivalence                               2        14
====================================================  =======  ==========

The old CI on a clean clone of ``652e8dc`` took 705 s, of which
``function-top`` alone took 657 s in a lane of 5 threads. ``obt_top16``'s
function run could not join any existing lane without passing 20 minutes,
so it got a lane of its own, and the tile lane gave up a thread.

The bad case of the placed equivalence swaps the D inputs of
``child_box_q[0]`` and ``child_box_q[11]`` in the placed netlist. The checker
ended ``NOT-EQUIVALENT (exit 1)`` after 19 min 56 s at two threads, so the
case runs on demand (``make tile-equivalence-placed-broken``) and not in CI.

Result
------

``make ci`` through ``.ci/run`` on a clean clone of ``3570d2e``, with an
empty HOME: 21 of 21 steps passed in 966 s.

=========  =======  ========================================  ==========
lane       threads  longest steps                             lane (s)
=========  =======  ========================================  ==========
top16      4        ``function-top16`` 966                    966
top        4        ``function-top`` 753                      753
tile       3        ``function-tile`` 343, survivor proofs    529
                    122, ``tiles16`` 52
layout     4        ``top-floorplan-check`` 195,              679
                    ``top16-floorplan-check`` 104,
                    ``early-tile`` 95, ``early-top16`` 70
=========  =======  ========================================  ==========

Coverage passed at all three levels, mutants as before (``obt_top16``'s
known survivor, the reciprocal's ``inexact`` stuck at 1), and the placed
``obt_top16`` box read 331,399 um2 against 332,000. Nothing went to
``signoff/pending``.
