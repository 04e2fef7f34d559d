r44 Whole flow with the antenna stage, from a clean clone
========================================================

r44 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of aa6b89f into an empty build folder, from the kit set-up to the GDS, the whole ``signoff run`` and the project's own checks. While the flow ran, the clone was updated three times, each before the stage that reads the changed files: to 13a7b88 during global routing and to fb7ee0c during detailed routing (both change only the antenna stage's scripts, flow/antenna.tcl and flow/def_splice.py, with their tests and run records), and to f504caf during the ECO rounds (signoff/pending without the antenna row, which r43's record showed closed). None of them changes the Makefile or a setting, so make ran with the same recipes and settings as a clean clone of f504caf, and every stage read the files of f504caf. The flow took 3 hours 35 minutes to the GDS (the kit set-up to global routing 1 hour, detailed routing 46 minutes, the two ECO rounds 1 hour 34 minutes, the antenna stage 13 minutes), with probe r46 and r45's sign-off sharing the machine for part of it.

1 Stages
--------

Every stage up to the ECO rounds gave r38's figures: 95,201 cells after synthesis; the same 2 overflowed tracks after the clock tree, at the top edge of u_pay3's read port (runs/r44/congestion.txt, equal to r38's); 87 antenna nets after the route stage, 66 and 39 after the two ECO rounds, with no router violation. The antenna stage then took the same course as r43's and r45's:

=====  ===========  ==============  ==================  ==================  ==========
Round  Nets before  Diodes (nets)   met1 guides lifted  Router violations   Nets after
=====  ===========  ==============  ==================  ==================  ==========
1      39           120 (95)        274                 0                   7
2      7            13 (11)         45                  0                   0
3      0            none            none                none                0
=====  ===========  ==============  ==================  ==================  ==========

The first round held 103,525 nets as special nets with 11,474 patches, the second 103,609 with 11,556; each join step restored 6 global-connect rules and 15 block properties. The antenna stage's database and the GDS have the same sizes in bytes as r45's.

2 Sign-off
----------

The verdict was SIGNOFF PASS with 29 checks passed; frozen, rebuilt, levels, faults and record did not apply (record wrote runs/signoff.csv, as ``--record`` asks). The lines are in runs/r44/signoff.txt.

==============================  ==============================  ==============================
Check                           r38                             r44
==============================  ==============================  ==============================
antenna                         open, 39 nets                   passed, no net
routing, drc (deck), lvs        passed                          passed
electrical                      failed on its pending row only  passed
setup at ss                     +0.152 ns                       +0.155 ns
hold at ff, tt, ss              +0.043, +0.114, +0.304 ns       +0.044, +0.114, +0.304 ns
clock slew, port skew           132 ps, 0.466 ns (shift)        132 ps, 0.465 ns (shift)
placed cells, utilization       113,580, 54.0%                  113,713, 54.0%
power, IR drop                  176.3 mW, 0.114% and 0.102%     176.3 mW, 0.114% and 0.102%
==============================  ==============================  ==============================

The 133 more cells are the antenna stage's diodes (9,419 in all). The IR drop is 2.05 mV on vccd1 and 1.84 mV on vssd1 (r38: 1.83 mV).

3 Own checks
------------

The scan shift simulation passed on the final netlist (1,042 s of shift), the four-state reset check passed (and its damaged case, a flop without reset, failed as it must), and the floorplan check met every target, with the starting areas read from the block properties that the antenna stage restored. ``make check-stall`` failed on its two cases as the known misses, so ``make signoff`` ended with exit status 2, as in r38. The own checks took 18 minutes.
