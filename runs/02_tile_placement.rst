Tile placement at 889 ps
========================

The tile flow runs synthesis, floorplan, scan swap, slice placement, power
grid, global placement with scan stitching, and detailed placement, in about
a minute on four threads.

The first placement of the complete tile missed by 186 ps. The worst paths
were in the three-axis front end (about 28 logic levels a stage), the slab
products into the plane-test registers, the result outputs through the
result queue's read mux, and the node bus inputs, whose port select fans out
to 3,456 entry bits. The front end was rescheduled (run 01), the tile's
result leaves from its own register, and the tile's port budgets were set to
560 ps outside on inputs and 500 ps on outputs.

============================  ==========  ==========
figure                        first       current
============================  ==========  ==========
WNS at SS, ps                 -186.3      -22.2
TNS at SS, ns                 -215.5      -0.91
outline, um                   104 x 89.6  104 x 89.6
utilization at start          59.9%       60%
slice bits within 1 um        100%        100%
============================  ==========  ==========

The worst remaining paths end in the slab's limit keys
(``u_slab.t_max_key_q``), the front end's difference registers and the
plane-test registers (``slice_exit_x_q``), all within 23 ps. They are left
to the clock tree's repair step.

The synthesized netlist and the placed netlist with scan were proved
equivalent to the RTL with ``scan_en`` held at 0.
