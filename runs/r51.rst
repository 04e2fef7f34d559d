r51: second attempt at the stage margins, judged at the global route
====================================================================

1 Runs
------

r50 missed its stage margins on the enables of the predictor's clock-gate copies, which the place stage read at their gate's own enable because the clock-tree stage created the copies, and on the configuration read-back registers ``u_regs.local_read[1]`` and ``[2]`` (runs/r50.rst, section 5). Two probes ran from an empty build folder to the global route on 8a32ab2's RTL and kit (and2_0 dropped) with the clock-gate split moved to the start of the place stage (flow/clock_gates.tcl). r51a kept the margins derived on r48 and ran on 8 threads. r51b took r51a's synthesis, floorplan, power grid, global placement and scan stitching, which no margin reads, and ran the place stage and after on 7 threads with the margins derived on r50 (place 0.95, cts 0.75, route 0.15 ns). 69d037e commits r51b's flow.

2 Results
---------

The stages' own figures are compared with r50's in the following table. Slacks are the stages' estimates at ss.

====================================  ==================  ==================  ==================
Figure                                r50 (4809352)       r51a                r51b (69d037e)
====================================  ==================  ==================  ==================
Clock-gate copies                     at the clock tree   2,364 at place      2,364 at place
Place stage WNS                       +0.47 ns            +0.16 ns            +0.39 ns
Clock-tree stage WNS                  +0.27 ns            +0.08 ns            +0.40 ns
Global route overflow                 0                   0                   0
Global route WNS, before              -0.935 ns           -0.826 ns           -0.866 ns
Global route WNS, after repairs       -0.053 ns           -0.015 ns           +0.072 ns
Cells at the global route             116,135             115,580             115,694
Diodes at the global route            9,347               8,809               8,857
====================================  ==================  ==================  ==================

With the split at placement, the place stage gives the copy enables +0.35 to +1.31 ns in r51a for the 34 of r50's 50 worst copy endpoints that keep their names, where r50's place stage saw about +2.5 ns and sign-off +0.48 to +0.77 ns. The new margins add 114 cells at the global route and give the first positive slack after its repairs. Neither probe was routed in detail or signed off, so the margins still wait for a whole run (Linnet-ISF RC correlation and stage margins, section 4.12).
