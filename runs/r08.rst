r08 Target density 0.45
=======================

The flow of r06 was run again from global placement with the placer's target density lowered from 0.62 to 0.45, so that logic also fills the north and south streets (r07). Everything else is unchanged.

The following table compares the two runs at ss with the same margins.

==========================================  ==================  ==================
Figure                                      r06, density 0.62   r08, density 0.45
==========================================  ==================  ==================
First setup repair, before legalization     -3.54 ns            -0.96 ns
Placement, after the second repair          -2.50 ns, -1,062.0  -1.05 ns, -408.8
Clock tree, before repair                   -3.00 ns            -1.91 ns
Clock tree, after setup repair              -1.49 ns            -1.06 ns
Clock tree, after hold repair               -3.10 ns, -1,712.5  -2.91 ns, -988.6
Hold after repair                           +0.05 ns, 652 bufs  +0.05 ns, 907 bufs
Cells after the clock tree, without taps     110,834             113,503
==========================================  ==================  ==================

The anchor loop was re-costed on this placement. The worst path that starts at the loop's selected start register ends at the header's window register, with -0.39 ns of slack, inside the trial target, so the loop itself does not set the clock at 12 streams.

::

   Startpoint: u_predictor.selected_start[1]$_DFF_P_
   Endpoint: u_header.win_cur_start[29]$_DFF_PN0_
   -0.39   slack (VIOLATED)

The spread placement leaves room next to each critical cell for the repair's larger sizes and buffers, and the repair now gets within 1.05 ns of the period at placement. The trial target (-0.67 ns) is still missed by 0.38 ns. The worst endpoints at placement are the register read select (``u_regs.local_read``), the predictor's parameter registers and the aligner's stream-record writes.

Hold repair after the clock tree inserted 907 buffers and, since it may break setup, moved the worst setup slack from -1.06 ns back to -2.91 ns. The hold misses come from the skew between gated and ungated branches (r06), so the hold buffers sit on paths from ungated to gated registers that are also setup-critical.

Global routing of this database, with the settings of r07, still left 192,952 overflows, and the demand grew from 1,217,802 to 1,437,721 track units because the spread placement has longer wires. The overflow was summed over the die from the congestion report.

=====================================  ========
Region                                 Overflow
=====================================  ========
North street                           9,548
Top macro row, channels included       33,013
Middle street                          16,853
Bottom macro row, channels included    4,235
South street                           0
Payload bank street (all rows)         25,565
=====================================  ========

Of the 18,233 overflowing grid cells, 10,019 have no capacity at all. The worst area lies over and beside ``u_pay0`` and in the north street above it, where the configuration registers now sit. Every route between the north street and the middle street must pass the payload bank street (447 um) or one of the two 80 um channels, because the macros block met1 to met4. The overflow therefore comes from the floorplan's few north-south passages rather than from local cell density, and it is not solved by the placer's density. No detailed route was started.

A third attempt used the placer's routability-driven mode at the same density, from the same global-placement input. The placer itself could not reach its congestion target and ended with 34.9% of its tiles overflowed in its own estimate. Placement gave -0.94 ns, but global routing still left 178,109 overflows at 68.0% track use (met2 80.9%), because the inflated cells lengthened the wires.

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   met2            689893        557851           80.86%             2 / 11 / 102165
   Total          2499255       1699237           67.99%            21 / 21 / 178109

Three placements of the same netlist therefore need between 1.2 and 1.7 million track units against 2.5 million available on met1 to met4 after the pin-access reserve, with the passages between the north street and the middle street as the bottleneck. Routing this netlist needs more passage between the macro rows (wider channels or macros moved to the die's edges) or less wiring between the units, chiefly the stream configuration words that every unit reads. Both change the floorplan or the architecture and are open.
