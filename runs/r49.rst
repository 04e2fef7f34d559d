r49: stage margins, RC fit and the back-pressure change at placement and global route
=====================================================================================

1 Runs
------

Two clean clones were run from an empty build folder to the global route (``make build/linnet_isf/route_global.odb``), side by side, to judge the new per-layer RC, the derived stage margins and the aligner change before a whole run. r49a ran f06f0a8, which has the RTL of r48 with the RC fitted on r48's route and the margins derived on r48 (place 0.50, cts 0.55, route 0.05 ns), on 6 threads. r49b ran 006366c, which adds the read-out back-pressure change of the aligner, on 5 threads. The thread counts differ from the pinned 8, so neither run's databases stand for a whole run's.

2 Results
---------

The stages' own figures are compared with r48's in the following table. Slacks are the stages' estimates at ss.

===========================  ==================  ==================  ==================
Figure                       r48 (16ccef8)       r49a (f06f0a8)      r49b (006366c)
===========================  ==================  ==================  ==================
Synthesis cells              95,209              95,209              98,703
Place stage WNS              +0.21 ns            +0.22 ns            +0.47 ns
Clock-tree stage WNS         -0.15 ns            +0.32 ns            +0.27 ns
Global route overflow        0                   0                   0
Global route WNS, before     -1.115 ns           -1.055 ns           -0.935 ns
Global route WNS, after      -0.561 ns           -0.037 ns           -0.053 ns
Cells at global route        not counted         112,723             116,135
Diodes at global route       8,337               9,359               9,347
===========================  ==================  ==================  ==================

The lower capacitance of the new RC file and the route margin of 0.05 ns let the global route's repairs reach -0.037 ns on r48's RTL, where r48 stopped at -0.561 ns. In r49a the worst endpoints after the global route are still the aligner's flush queue (``u_aligner.flush_fifo_frame[6][31]``, -0.037 ns). In r49b no flush-queue register is among the worst endpoints. Its worst are a clock-gate copy enable of the predictor's windows (``u_predictor.g_window[2].u_gate.u_cell_split95/GATE``, -0.053 ns), ``u_predictor.param_step_within[24]`` and three bits of the aligner's write-stage record (``u_aligner.write_record[92]``, ``[58]``, ``[72]``, -0.019 to +0.008 ns). The aligner change adds 3,494 cells at synthesis and 3,412 at the global route.

3 Outcome
---------

The back-pressure change closes at placement and global route as well as r48's RTL, and it removes the flush-queue paths from the worst endpoints, so the whole run r50 was started on the release candidate. Neither probe was routed in detail, and neither was signed off.
