r47 Whole flow from a clean checkout of 8fdafb8
===============================================

r47 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 8fdafb8 into an empty build folder, from the kit set-up to the GDS, the whole ``signoff run`` and the project's own checks, with no change to the clone while it ran. It is the uninterrupted run that r44 (the same flow, reached by updates while it ran) stood in for. Run r48 shared the machine with it on 7 threads, and the CI run of f26d486 for 27 minutes. The flow took 4 hours 4 minutes to the GDS and sign-off 48 minutes.

1 Stages
--------

Every database of r47 has the same bytes as r44's: floorplan, power grid, global placement, scan, placement, clock tree, global route, detailed route, ECO, antenna stage, final database, final DEF and final netlist. The GDS has the same size and differs only in the date fields of its library and structure headers (the BGNLIB record and 518 BGNSTR records). The flow is therefore deterministic at 8 threads from a clean checkout, and r44's stage figures hold for r47: 95,201 cells after synthesis, 2 overflowed tracks after the clock tree at the top edge of u_pay3's read port, 87 antenna nets after the route stage, 66 and 39 after the ECO rounds, and 7 and then none after the antenna stage's first two rounds (runs/r44.rst).

2 Sign-off
----------

The verdict was SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels, faults and record did not apply. Every verdict and note line is r44's, and so are the figures: setup +0.155 ns at ss, hold +0.044 ns at ff, 1.1268 mm2 of cells, 6.8343 m of wire and 176.28 mW. The lines are in runs/r47/signoff.txt, and ``--record`` wrote a runs/signoff.csv with the same contents as the one committed from r44.

3 Own checks
------------

The scan shift simulation passed on the final netlist (681 s of shift), the four-state reset check passed (and its damaged case, a flop without reset, failed as it must), and the floorplan check met every target. ``make check-stall`` failed on its two cases as the known misses, so ``make signoff`` ended with exit status 2, as in r44. The own checks took 14 minutes.
