Parinacota-OBT interface
========================

The block has two node request ports, one ray-load port that also carries
configuration packets, and two result ports. Every port is a valid/ready
handshake on the rising edge of ``clk``: a transfer happens in a cycle where
valid and ready are both high. Valid, once high, stays high with its fields
unchanged until the transfer, on inputs and outputs alike, and a reset ends
it. ``res0_ready`` and ``res1_ready`` must not wait for any ready output of
the block. Every ready output comes straight from a flop, and no input reaches
any ready output combinationally. This note gives what is seen at the ports
and at the registers a user can set, including the outcome wherever two
requests meet on one ray, tile or resource. The arithmetic of a node test is
defined in the specification (*Parinacota-OBT specification*, sections Data
formats and Arithmetic).

Ports
-----

=============== ===== ===== ==================================================
port            dir   width meaning
=============== ===== ===== ==================================================
``clk``         in    1     the only clock, 889 ps in function mode
``rst_n``       in    1     synchronous reset, active low
``node0_valid`` in    1     node request on port 0
``node0_ready`` out   1     port 0 can take a node
``node0_tag``   in    7     ray tag ``{tile[3:0], slot[2:0]}``
``node0_data``  in    576   the node
``node1_*``     ...   ...   as ``node0_*``, port 1
``ray_valid``   in    1     ray load or configuration packet
``ray_ready``   out   1     the west register is empty
``ray_config``  in    1     1: configuration packet, 0: ray load
``ray_tag``     in    7     ray tag of a load (ignored for a packet)
``ray_data``    in    256   the ray, or the packet
``res0_valid``  out   1     result for tiles 0 to 7
``res0_ready``  in    1     the consumer takes the result
``res0_tag``    out   7     tag of the node answered
``res0_hit``    out   8     bit c set when child c is hit
``res0_order``  out   24    children in sorted order, position k in bits 3k+2:3k
``res0_dist``   out   32    nearest entry distance, FP32
``res1_*``      ...   ...   as ``res0_*``, tiles 8 and up
``scan_en``     in    1     scan shift enable (0 in function mode)
``scan_in``     in    32    scan chain inputs
``scan_out``    out   32    scan chain outputs, sampled only in shift
=============== ===== ===== ==================================================

The ray tag names the tile that owns the ray and one of its six ray slots.
The block has ``TILES`` = 12 tiles, so a tag with slot 6 or 7, or with a tile
number from 12 to 15, is reserved.

Node and result
---------------

A node accepted on either port is tested against the ray held in the slot
that its tag names, with the configuration in force when the node was
accepted. Exactly one result returns for every accepted node, on ``res0``
for tile numbers 0 to 7 and on ``res1`` for 8 to 15, with the node's tag.
The result fields are defined in the specification (Result).

A node with a reserved tag is answered by the top without a test: hit mask 0,
identity order and the configured miss distance, on the result port of its
tag's tile group. A reserved tag never blocks other traffic for longer than
the responder takes to drain, and never hangs a port.

Ray load
--------

A ray load (``ray_config`` low) writes the 256-bit ray into the slot that
``ray_tag`` names. The ray format is in the specification (Data formats). A
load with a reserved tag is accepted and dropped, and ``ray_ready`` stays
high. A ray slot that has never been loaded since reset holds an unknown ray,
so a node for it returns the result of an unknown ray. In four-state
simulation its hit, order and distance are unknown, never its valid or
ready.

Configuration packet
--------------------

A packet is a transfer on the ray port with ``ray_config`` high. The tag is
ignored.

============== ======================================== =============
bits           field                                    reset value
============== ======================================== =============
31:0           miss distance, FP32, returned bit for    0x7F800000
               bit when no child hits
32             closed interval (1: entry equal to exit  1
               is a hit)
33             sort enable (0: identity order)          1
255:34         ignored
============== ======================================== =============

Ordering
--------

The block is the ordering point for each ray. The outcome of every case in
which requests meet is fixed as follows.

=============================================== ===============================================
case                                            outcome
=============================================== ===============================================
two nodes of one ray                            answered in acceptance order; in one cycle
                                                node0 counts first
nodes of different rays                         results may come in any order
both ports name one tile in one cycle           both are accepted; the older goes to the tile
                                                first and the younger one cycle later
ray load and an older node of its slot          the node is tested with the old ray
ray load and a younger node of its slot         the node is tested with the new ray
node and ray load accepted in one cycle         the node counts first (old ray)
configuration packet and older nodes            the older nodes see the old configuration
configuration packet and younger nodes          the younger nodes see the new configuration
node and packet accepted in one cycle           the node counts first (old configuration)
reserved tag on a busy tile or result port      answered by the responder; other traffic keeps
                                                flowing
result port held off (ready low)                nothing is lost; the block stops accepting
                                                nodes once its queues are full
=============================================== ===============================================

A configuration packet accepted at edge A lowers both node ready outputs from
the cycle after A, and a node accepted at edge A counts first. The packet is
applied once every older node has been tested and the responders are empty.
Results of older nodes may still wait in the tiles and the result merge. The
node readies and ``ray_ready`` are sampled high again from the edge after the
one that applies it.

With the block idle, the packet is applied at edge A+2. ``node0_ready`` and
``node1_ready`` are sampled low at edges A+1 and A+2, two cycles, and a node
held valid on either port is accepted at edge A+3 under the new
configuration. ``ray_ready`` is low at the same two edges.

A ray load waits until every older node of its slot has been tested, then
takes four cycles on the internal ray bus. Younger nodes of that slot wait
for it. The ray port accepts the next transfer only after the tile has
written the last beat and reported it. For a load accepted at edge A with no
older node of its slot waiting or under test, the last beat is written at
edge A+5, so ``ray_ready`` is never sampled high before edge A+7. It is
sampled high again at edge A+8.

Throughput and latency
----------------------

A tile completes one node every 8 cycles, so the 12 tiles give 1.5 node
tests per cycle. That rate is sustained when

* every ray has at most one node in flight,
* the next node of a ray arrives 12 cycles after its result (the traversal
  step), and
* the two node ports name different tiles in each cycle.

A same-tile pair for two slots in one cycle costs the younger node one cycle
at dispatch, and its result follows the older's by 8 cycles. The latency from
node acceptance to the first cycle of its result, without contention, is 33
cycles, or 4 for a node with a reserved tag (the specification's limit is 38).
Results that meet at a result port leave it one per cycle. A ray's loop of
latency plus traversal step (45 cycles) must stay within a tile's work for six
rays (48 cycles), so the latency must not grow beyond 36 cycles.

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole block. It must
be held low for at least 4 consecutive rising edges. Take E as the first edge
that samples ``rst_n`` low and R as the first edge that samples it high
again.

=============================== ============================================
item                            behaviour
=============================== ============================================
ready and valid outputs         low from the cycle after E until R + 2
first transfer after reset      at edge R + 3 at the earliest
transfer completed at edge E    discarded with everything in flight; a
                                result taken at E must be ignored
state after reset               no node in flight, every ray slot unknown,
                                configuration at its reset values
=============================== ============================================

The reset reaches the tiles through two register stages, so the ready
outputs stay low for two cycles after R, until every tile is out of reset.
No result of a node accepted before the reset appears after it.

Scan
----

``scan_en`` is low in function mode and high in scan shift, where ``clk``
runs at 5 ns. The chains are stitched in the layout, two through each tile
and 32 at the top, so in the RTL ``scan_in`` is not read and ``scan_out`` is
held at 0.

In the layout, each ``scan_out`` bit is driven by the last flop of its chain.
With ``scan_en`` low that flop captures function data, so the bit changes in
function mode and carries nothing that a receiver can use. A receiver
samples ``scan_out`` only while ``scan_en`` is high, where the port budget of
2.0 ns applies. The top's constraints therefore leave ``scan_out`` untimed in
function mode.
