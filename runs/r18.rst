r18 Outer streets at half height with the new read-back (probe, stopped at global route)
========================================================================================

r16 gave the middle street the outer streets' unused height and cut the overflow by 30%, but the configuration read-back then missed setup by 1.87 ns after the clock tree. This probe repeats r16's floorplan change (``STREET_SHARE_NORTH`` and ``STREET_SHARE_SOUTH`` at 0.04) on r17's RTL, whose read-back selects by word position, to see whether the two add up. It ran in a working copy of bc24c18 with only that setting changed, from the floorplan through global routing with r17's synthesis, 8 threads. Nothing of it is committed.

The following table compares it with r17, which differs only in the street heights.

================================  ====================  ====================
Figure                            r17                   r18 (probe)
================================  ====================  ====================
Streets (north, middle, south)    92.2, 936.8, 90.9 um  43.9, 1,033.4, 42.6 um
Placed WNS, TNS                   +0.17 ns, 0 ns        -0.16 ns, -0.81 ns
Clock tree WNS, TNS, repaired     +0.02 ns, 0 ns        -0.17 ns, -0.31 ns
Setup skew (clk)                  1.44 ns               1.63 ns
Global route usage, wire          52.79%, 11.74 m       53.25%, 11.82 m
Overflow met1, met2               3,501, 1,362          3,468, 1,293
Overflow met3, met4               2,916, 622            2,639, 590
Overflow, total                   8,401                 7,990
================================  ====================  ====================

The read-back no longer limits timing: the worst paths after placement end on the read-out's ``cr_data`` registers, and only seven endpoints miss. But the taller street now saves only 5% of the overflow. ``make congestion`` finds 5,240 sampled tracks in the middle street (6,032 in r17) and 2,656 over the top macro row (2,284), so the relief in the street is partly lost over ``u_pay0``. The roots are those of r17 in the same order. The outer streets stay at 0.08 of the free height.
