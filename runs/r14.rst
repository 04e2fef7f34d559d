r14 Global-route iterations, demand by stage, and the synthesis change
======================================================================

Runs r11 to r13 judged every change by global routing with 20 extra congestion iterations. This run measured what those iterations do, on the clock-tree database of r11 (RTL 596b328, flow 20b21e5), and then judged r12, r13 and the synthesis change of 243bacf again with a setting that converges. Each global route below ran in its own OpenROAD session with the committed layer adjustments (met1 0.45, met2 0.35, met3 0.10, met4 0.10) and ``-allow_congestion``, and nothing else changed.

1 Extra iterations
------------------

The router's own lines (``Total`` of the final congestion report) on the same database gave the following figures.

==========================  ==============  ===========  ==================  =========
Extra iterations            Overflow        Usage        Wire length (m)     Time
==========================  ==============  ===========  ==================  =========
0                           71,920          57.95%       12.72               10 s
2                           36,206          59.45%       13.03               31 s
5                           27,165          61.01%       13.43               1 min 41 s
10                          18,148          62.40%       13.75               4 min 7 s
15                          18,526          63.34%       14.03               7 min 39 s
20                          93,689          70.61%       15.87               12 min 54 s
==========================  ==============  ===========  ==================  =========

::

   10 iterations:  Total          2491252       1554642           62.40%            13 /  9 / 18148
   20 iterations:  Total          2491252       1759142           70.61%            29 / 30 / 93689

The overflow falls until about 10 iterations, stays level to 15, and then grows fivefold, with 2.1 m of extra wire, as the later iterations detour nets through ever more routing cells. The 92,333 overflowed tracks of r11 (20 iterations) therefore came mostly from the router itself. The flow now runs 10 (4b9d74c).

2 Demand by stage
-----------------

With 5 iterations, the databases of r11's stages gave the following figures. Global placement leaves 2,435 overflowed tracks, and each later stage adds demand in the same west half.

==================================  ==============  ===========  ==================
r11 database                        Overflow        Usage        Wire length (m)
==================================  ==============  ===========  ==================
Global placement (global.odb)       2,435           54.76%       11.75
Placement with repair (place.odb)   12,338          58.55%       12.83
Clock tree (cts.odb)                27,165          61.01%       13.43
==================================  ==============  ===========  ==================

The place stage adds 13,588 buffers for 11,165 slew violations (9,039 nets), and the clock-tree stage adds 2,152 gate copies, their enable buffers and the clock nets.

3 Runs r12 and r13 judged again
-------------------------------

With 10 iterations, the clock-tree databases of the two probes gave 53,646 overflowed tracks (r12, lower placement density over the header decision) and 60,441 (r13, binary stream index), against 18,148 for r11. Both changes stay worse than r11, as their records concluded at 20 iterations.

4 Synthesis change
------------------

A working copy of the flow of 20b21e5 with the synthesis change of 243bacf (register arrays mapped entry by entry, for the rtl check) ran from synthesis through the clock tree and global routing with 10 iterations. Synthesis gave 730,478 um2 (731,764 before). With 5 iterations the placed database left 9,228 overflowed tracks against 12,338 in r11. After the clock tree WNS was +0.04 ns with TNS 0 and hold +0.05 ns (80 hold buffers, skew 1.60 ns), and global routing left 14,600 overflowed tracks at 63.74% usage. Its detailed route was stopped after track assignment, once run r15 took the predictor change as well.

5 Wires inside the SRAMs
------------------------

LVS of r11 found signal wires touching the SRAMs' metal deep inside the macros, for example at (1,649.47, 1,483.50) um in ``u_pay1``. The final DEF of r11 has them: net ``_043299_`` runs on met1 from y = 1,468.63 to 1,483.50 um at x = 1,656.69 um, and ``net12457`` on met1 and met2 over ``u_pay0`` at x = 971.29 um. The run-time LEFs block met1 and met2 over the whole macro but for a 0.62 um rim, and the database holds these obstructions. The wires come from global-route guides that crossed the macro rows with overflow (5,724 overflowed tracks over the top row and 5,772 over the bottom row in the sample of r11's congestion report), which five detailed-route iterations left in place. They are routing violations, not a gap in the views, and the pending LVS row now says so.
