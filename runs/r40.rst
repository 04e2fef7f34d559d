r40 Diodes ahead of the last route of the whole block (probe)
==============================================================

Most nets that break the antenna rule after an ECO round had no diode and were inside the rule before that round's route (runs/r34.rst). This probe asked whether diodes given ahead of the route, to every gate whose ratio is over 30% of its limit, keep the rule through the whole-block route. It ran a fourth ECO round on r36's final database (43 nets over the ratio), in r36's working copy with the ECO stage of f2c58fa, 6 threads, and ``ANTENNA_RATIO_MARGIN`` = 70 instead of 30 for this round only.

The diode repair found 3,690 nets over its margin and inserted 11,883 diodes (with a margin of 85 it would have found 11,014 nets and 41,288 diodes; that count was only taken). The round's repair split three nets and left no slew or capacitance miss on the estimate; setup +0.069 ns, hold +0.054 ns, unchanged by the diodes. 11,896 instances were new, resized or moved. The detailed route of the whole block took 62 minutes on 6 threads and ended with no violation after 13 iterations.

78 nets were over the antenna ratio after it (43 before). 50 of them carry at least one diode. The router connects a diode anywhere on its net, so a diode given before the route protects a gate only when the new route happens to join it to the gate's branch below the layer that breaks the rule; the more cells the repair adds, the more the route detours. Diodes ahead of a whole-block route are therefore no cure, and the database was not signed off. The ECO stage keeps its margin of 30%.
