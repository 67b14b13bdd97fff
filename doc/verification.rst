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
16-tile simulation             the same bench code at ``TILES`` = 16
four-state simulation          no valid or ready output unknown after reset,
                               from X and from a random start
=============================  ===============================================

The top-level bench is the sign-off bench of both levels. Its runs and their
figures at the commit named in the README:

=================  =============================================================
run                content
=================  =============================================================
workload           sustained rule, 12-cycle traversal step, 1,500 per kilocycle
latency            every tile from both ports, 33 cycles
ordering           R1, R2, the node and ray-load deadlock (S1), a load followed
                   at once by a node that reads every beat
backpressure       results held off 500 cycles, a tile with all six slots full
config             packets mid-workload, S3, sort disabled (S5), a reserved node
                   held in the responder across a miss-distance change
reserved           reserved slots and missing tiles, reserved ray loads
pairing            random port pairing, 1,500 per kilocycle (information)
back_to_back       R7 and R9
known              the known answers and 2,000 model vectors
edges              2,383 edge vectors (overflow, sticky bits, subnormals, RD32)
reset              reset in mid-traffic, first cycle after reset, minimum length
random             a long random mix with loads, packets and backpressure
=================  =============================================================

Mutants and weaknesses
----------------------

The sign-off mutation draw at both levels passes its bars. Three survivors
remain and are listed here until a test catches them.

* Tile, control: ``ray_done`` raised on any beat instead of the last one
  (``obt_ray_store``). The directed case of a load followed at once by a
  younger node of the same slot does not catch it, and why the early pulse
  stays invisible at the ports is not yet found.
* Top: one constant of the subtractor's trailing-zero count
  (``obt_fp32_sub``, subtrahend side, bit 0) in tile 6. The edge vectors reach
  the subtractor in other tiles; this draw needs an edge vector routed to
  tile 6.
* Top: the configuration packet applied without waiting for the responders
  to drain. The directed case of a reserved node held in the responder across
  a miss-distance change does not catch it yet, and the cause is not yet
  found.

Not run yet: gate-level simulation of the top, scan shift simulation through
every chain, and flat timing across the tiles and the top.
