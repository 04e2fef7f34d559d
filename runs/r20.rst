r20 Stream crossbar at lower density (probe, stopped at global route)
=====================================================================

After r17 the overflow lay in the top half of the middle street between x = 290 and 1,477 um, over the per-stream configuration words, the predictor's window banks and the stream selects of the predictor and the header, while the lower half of the street under them carried none (6,032 sampled tracks between y = 900 and 1,455 um, under 10 below y = 900). Cell density there was 40 to 60% after the clock tree, as everywhere in the street, and the overflowed routing cells ran about 7% over their horizontal tracks on average and up to 30% at the worst. These cells form a crossbar of twelve streams by their fields, whose horizontal wires a lower density spreads over more rows.

The probe puts a partial blockage of 70% over x = 250 to 1,500 um and the whole height of the middle street while the global placer runs, and raises the target density from 0.40 to 0.44 so that the cells it displaces fit elsewhere. The placer applies its target to what the blockage leaves, so the crossbar is held to about 0.31, which gives it about 1.3 times its r17 area. A first attempt with a blockage of 30% (an effective 0.14) left the placer no filler room (white space 2.09 mm2 at 0.46 for 0.96 mm2 of cells) and did not converge, and was stopped. It ran in a working copy of d519d2a with r17's synthesis, 6 threads. The following table compares it with r17.

================================  ====================  ====================
Figure                            r17                   r20 (probe)
================================  ====================  ====================
Placer white space, target        2.88 mm2, 0.40        2.54 mm2, 0.44
HPWL after the clock tree         7.43 m                7.45 m
Place stage buffers for slew      9,808 in 7,190 nets   9,786 in 6,910 nets
Placed WNS, TNS                   +0.17 ns, 0 ns        -0.73 ns, -8.35 ns
Clock gate copies                 1,767                 1,889
Clock tree WNS, hold, repaired    +0.02 ns, +0.05 ns    +0.07 ns, +0.05 ns
Setup skew (clk)                  1.44 ns               1.68 ns
Global route usage, wire          52.79%, 11.74 m       52.18%, 11.59 m
Overflow met1, met2               3,501, 1,362          352, 130
Overflow met3, met4               2,916, 622            569, 74
Overflow, total                   8,401                 1,125
================================  ====================  ====================

``make congestion`` (runs/r20/congestion.txt and congestion.png) finds 972 of 1,048 sampled tracks in the middle street, spread thinly over the crossbar, 21 over the top macro row (2,284 in r17) and 55 along the bottom macro row's edge. The roots are those of r17 in the same order. The outer streets now hold few cells (5 to 9% density in the north street), because the placer fills the room that the raised target gives in the middle street first.

The change is kept (1b7df83), together with a flow change that this overflow allows: the repairs and the antenna repair on global-route parasitics now run while at most 2,000 tracks overflow.
