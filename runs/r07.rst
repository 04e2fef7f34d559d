r07 Global route of r06
=======================

The clock-tree database of r06 was global-routed with the layer adjustments of flow/settings/route.mk (met1 0.45, met2 0.35, met3 and met4 0.10). The first attempt, with 100 congestion iterations, spent each extra iteration about 1.5 minutes on the overflow and was stopped after 20. The second allowed the congestion to stand after 10 iterations, so that its map could be read.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            608641        345829           56.82%            23 /  3 / 79519
   met2            689893        362676           52.57%             2 / 15 / 53666
   met3            715025        328305           45.92%            15 /  2 / 45393
   met4            485003        180992           37.32%             2 /  9 / 22558
   Total          2498562       1217802           48.74%            42 / 29 / 201136
   worst slack max -10.699

The die as a whole uses under half of its tracks, so the overflow is local. The placement picture of r06 shows why: at a target density of 0.62 the placer packs all logic into the middle street and the street between the payload banks, and the north and south streets stay almost empty. Every route between units then crosses the densest part of the die, and the detours that congestion forces make the worst slack with global-route parasitics -10.7 ns against -3.1 ns after the clock tree. No detailed route was started from this database.

The target density was lowered to 0.45, which spreads the cells over about 2.0 mm2 of the 3.6 mm2 that the macros and channels leave free, and the flow was run again from global placement (r08).
