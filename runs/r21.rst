r21 The other global router (probe, stopped at global route)
============================================================

OpenROAD's ``global_route`` also offers a second router (``-use_cugr``), which routes by patterns and then by maze routing on a sparse graph instead of the default router's rip-up and reroute. The flow's router diverges after about ten extra iterations on this block (runs/r14.rst), so the other one was tried once on r17's clock-tree database, with the flow's layer adjustments and otherwise unchanged settings, in a working copy of d519d2a, 3 threads.

It finished in 20 seconds and reports its result in its own terms.

::

   Stage 1: Pattern routing.
   Nets with overflow: 72555.
   Stage 2: Pattern routing with detours.
   Nets with overflow: 74611.
   Stage 3: Maze routing on sparsified graph.
   Nets with overflow: 78909.
   Total wire overflow:   197545
   [INFO GRT-0018] Total wirelength: 12820248 um

78,909 of the 110,640 nets kept overflow after its last stage, against 8,401 overflowed tracks from the default router on the same database. It also writes no congestion report, so the route stage read its result as free of overflow and started the repairs, which were stopped. The flow keeps the default router.
