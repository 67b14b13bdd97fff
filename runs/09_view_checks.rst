Block views against the floorplan and flat timing
=================================================

The chip team receives the top's abstract (``obt_top.lef``) and its timing
views (``obt_top_SS.lib``, ``obt_top_FF.lib``). We held both against the
layout signed off in run 07: the abstract against the floorplan's die and
pin plan, and the views against flat timing of the same layout. Both ran at
commit ``a9a43c7`` on the build of run 07.

Abstract
--------

``make lef-check`` reads the abstract and takes the die polygon from the
floorplan script. It ended with 12 rules passed and 4 failed:

.. code-block:: text

   FAIL notch      die notch (242.028, 281.61) to (446.04, 475.47); no OVERLAP, so the outline is
                   the SIZE box; obstructions cover the notch on 20 layers, M1 to M9 among them
   FAIL VDD on M9  USE POWER, 13 shapes on M9; also 321 on M1, 321 on M2, 11 on M6, 83 on M8
   FAIL VSS on M9  USE GROUND, 16 shapes on M9; also 321 on M1, 321 on M2, 11 on M6, 84 on M8
   FAIL every pin inside the outline  3151 shapes; 29 reach out of the L (pins VDD, VSS), up to 9 nm

The signal pins keep the pin plan: node0 climbs the notch's west edge and
node1 runs along its south edge, each from the inner corner in bit order,
``clk`` sits 0.8 um from that corner, and the ray, result, reset and scan
pins lie on the west edge within the spine.

* The abstract is the bounding box. The abstract writer puts one
  obstruction over the whole box on every layer and no ``OVERLAP`` shape,
  so a chip placer and router see the notch as part of the block. The node
  pins then lie 0.1 um inside a fully blocked outline.
* Besides the M9 straps, the supply pins carry the cut ends of the M1 and
  M2 rails, of M6 straps and of the M8 straps where they meet the die edge.
* The M9 straps run from y = -0.009 to 206.8, 280.61 or 475.479 um, 9 nm
  past the die at each end. The routed DEF has the same wires, so this
  comes from the grid, not from the abstract writer.

``make lef-check-broken`` passes: the cut abstract passes every rule, its
copy with ``node1_data[1]`` and ``[2]`` swapped fails on the bit order of
node1 alone, and a file without the macro stops the check.

Timing views
------------

``make view-check`` runs the flat session of the flat timing check on the
sign-off netlists and SPEF of both levels, in func at SS and FF and in
shift for the scan inputs, and measures 25 ports from the clk pin. For an
input it takes the worst register of each data edge and forms
setup = data delay + setup time - capture clock latency and
hold = capture clock latency + hold time - data delay, as the view states
them. For an output it takes the late and early arrival. The view's arcs
are read at the session's slews at ``clk`` and at the port, and at the
port's load (the SDC's 5 or 10 fF) plus the view's own pin capacitance.

The view's clock-to-output arcs come without the constraints' derates,
while its setup and hold arcs include them. A chip timer with the same
derates puts 0.95 and 1.05 on the block's delay arcs as on any cell, so
the comparison does the same ("timed" below). Without that, the late arcs
were 19 to 59 ps short of the flat figures and the early arcs 2 to 53 ps
long.

Differences, timed view minus flat, in ps. A positive setup, hold or max
figure and a negative min figure are pessimistic in the view. Written by
``scripts/view_check.py``:

===============  ========  =======  ========  =======
input            setup SS  hold SS  setup FF  hold FF
===============  ========  =======  ========  =======
node0_valid      +3.6      -2.0     +2.2      -2.5
node0_tag[6]     +7.6      -3.4     +4.5      -3.2
node0_data[0]    +2.5      -2.0     +3.1      -2.8
node0_data[575]  -9.6      +9.8     -13.5     +11.6
node1_valid      +3.0      -2.3     +2.6      -2.6
node1_data[288]  +5.9      -5.3     +4.3      -4.5
ray_valid        +3.7      -0.9     +2.9      -2.4
ray_config       -0.4      -0.8     +1.6      -2.4
ray_tag[3]       +9.2      -10.3    +9.0      -9.6
ray_data[255]    +4.2      -4.4     +4.6      -4.7
res0_ready       -2.0      -1.8     -0.5      -2.3
res1_ready       +6.6      -5.5     +4.7      -4.8
rst_n            +0.8      -2.6     +2.4      -3.5
===============  ========  =======  ========  =======

==============  ======  ======  ======  ======
output          max SS  min SS  max FF  min FF
==============  ======  ======  ======  ======
node0_ready     +3.1    +1.4    -2.5    -2.8
node1_ready     +1.9    +1.7    -3.2    -3.1
ray_ready       +5.6    +4.0    +0.6    +0.5
res0_valid      +4.2    +2.3    -1.6    -2.0
res0_tag[0]     +2.7    +1.3    -2.8    -2.7
res0_hit[7]     +2.6    +1.4    -2.6    -2.8
res0_dist[31]   -2.1    -3.3    -7.1    -6.0
res1_valid      -2.1    -2.4    -3.4    -3.5
res1_order[23]  -0.3    -1.0    -3.0    -3.1
res1_dist[0]    +0.7    +0.5    -2.7    -2.6
scan_out[0]     -17.4   -20.7   -26.8   -21.7
scan_out[31]    +17.6   +12.4   +3.4    +3.3
==============  ======  ======  ======  ======

Some absolute figures, view and flat:

=========================  ======  ======  ======  ======
arc                        view    flat    view    flat
                           SS      SS      FF      FF
=========================  ======  ======  ======  ======
node0_data[0] setup        -107.3  -109.8  -98.3   -101.4
node0_data[0] hold         265.7   267.7   178.0   180.9
rst_n hold                 336.0   338.6   196.7   200.2
res0_valid max (timed)     666.1   661.9   361.5   363.1
res0_valid min (timed)     575.9   573.6   316.1   318.1
=========================  ======  ======  ======  ======

The largest difference is scan_out[0] at FF, clock to output 512.7 ps timed
from the view against 539.5 ps flat (26.8 ps optimistic); ``scan_out`` is
a false path in func and is timed in shift against 2 ns. Among the
function ports the largest is the setup of ``node0_data[575]`` at FF,
13.5 ps optimistic, and the worst hold is ``ray_tag[3]`` at SS, 10.3 ps
optimistic. 53 of the 100 compared arcs are optimistic in the view.

Causes
------

Two further SS sessions, outside the make target, isolate the causes:

* With the layout flow's netlist and SPEF of the top, which the views were
  written from, every sampled arc agrees within 4 ps (scan_out[0] max
  +4.0, node0_data[575] setup +2.8, ray_tag[3] hold 0.0). The remaining
  differences therefore come from the top's parasitics: the views use the
  flow's single extraction at every corner, the flat run uses the sign-off
  extraction of each corner.
* With the constraints' derates removed, the clock-to-output arcs of the
  view as written agree with flat timing within 5 ps (scan_out aside),
  which confirms that those arcs carry no derate.

Clock at the pin
----------------

The flat session starts the clock at the driving cell that the constraints
put in front of ``clk``. That cell takes 32.5 ps late and 29.1 ps early at
SS, and 14.6 and 13.1 ps at FF. The mean arrival that the port budgets
count from (447.5 ps at SS and 258.6 ps at FF in the top's sign-off, see
*Flat timing of obt_top*, Comparison with the top's sign-off) includes
that cell, so counted from the pin it is about 31 and 14 ps less. The
views give the clock tree from the pin as min and max paths, at the
session's clock slew:

=====  ==========  ========  ========  ==============
view   clk slew    min ps    max ps    minimum period
=====  ==========  ========  ========  ==============
SS     77 ps       356       449       862 ps
FF     37 ps       215       266       626 ps
=====  ==========  ========  ========  ==============

Not checked
-----------

* The TT view, and any corner's view against a flat run at TT.
* Shift mode in the view: it is written in func only, so ``scan_in`` and
  ``scan_en`` have no arcs. Flat timing gives ``scan_in[16]`` a setup of
  -341 ps and a hold of 442 ps at SS in shift.
* 25 of the 1,651 pins were sampled; the cause sessions ran at SS only.

On the closure pass's layout
----------------------------

Both checks ran again on the layout signed off in run 10. The abstract is
now cut to the L by the views step (an ``OVERLAP`` polygon, obstructions
and pins clipped to the L, supply pins on M9 only), and ``make lef-check``
passes all 16 rules. ``make view-check`` against flat timing of the signed-off
netlists and parasitics, view minus flat in ps, derates as above:

.. code-block:: text

   ===============  ========  =======  ========  =======
   input            setup SS  hold SS  setup FF  hold FF
   ===============  ========  =======  ========  =======
   node0_valid      +7.1      -6.5     +6.3      -6.9
   node0_tag[6]     +12.1     -10.4    +8.5      -8.0
   node0_data[0]    +12.5     -10.3    +9.0      -8.6
   node0_data[575]  +4.3      -5.7     +3.7      -5.3
   node1_valid      +8.4      -6.9     +8.0      -6.9
   node1_data[288]  +8.4      -8.1     +7.8      -8.5
   ray_valid        +4.4      -4.3     +4.2      -4.3
   ray_config       +4.1      -1.8     +3.8      -3.1
   ray_tag[3]       +7.4      -8.3     +4.4      -4.9
   ray_data[255]    +4.7      -5.4     +5.5      -5.9
   res0_ready       +7.4      -5.5     +6.2      -5.5
   res1_ready       +5.5      -5.4     +5.6      -5.5
   rst_n            +3.9      -7.4     +3.4      -4.7
   ===============  ========  =======  ========  =======
   
   ==============  ======  ======  ======  ======
   output          max SS  min SS  max FF  min FF
   ==============  ======  ======  ======  ======
   node0_ready     +4.2    +2.8    -1.5    -1.5
   node1_ready     +4.1    +3.2    -0.6    -0.9
   ray_ready       +5.7    +4.4    -0.5    -0.5
   res0_valid      -2.2    -2.2    -5.7    -5.4
   res0_tag[0]     -0.1    -0.8    -4.4    -4.5
   res0_hit[7]     +1.5    +0.1    -3.6    -3.8
   res0_dist[31]   +4.1    +2.1    -1.9    -2.2
   res1_valid      -1.3    -2.3    -3.5    -3.5
   res1_order[23]  +2.6    +1.6    -1.8    -1.9
   res1_dist[0]    +1.5    +0.2    -2.3    -2.4
   scan_out[0]     -16.6   -19.0   -23.7   -19.7
   scan_out[31]    +0.2    -0.4    -6.0    -5.6
   ==============  ======  ======  ======  ======

The largest difference on a function port is +12.5 ps (``node0_data[0]``
setup at SS, pessimistic), and every output but ``scan_out[0]`` agrees
within 6 ps. ``scan_out[0]`` reads 16.6 to 23.7 ps earlier in the view than
flat, because the view was written from the flow's single SPEF. TT was not
compared.
