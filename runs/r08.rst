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
==========================================  ==================  ==================

The spread placement leaves room next to each critical cell for the repair's larger sizes and buffers, and the repair now gets within 1.05 ns of the period at placement. The trial target (-0.67 ns) is still missed by 0.38 ns. The worst endpoints at placement are the register read select (``u_regs.local_read``), the predictor's parameter registers and the aligner's stream-record writes.

Hold repair after the clock tree inserted 907 buffers and, since it may break setup, moved the worst setup slack from -1.06 ns back to -2.91 ns. The hold misses come from the skew between gated and ungated branches (r06), so the hold buffers sit on paths from ungated to gated registers that are also setup-critical.
