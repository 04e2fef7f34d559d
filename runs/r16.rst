r16 Outer streets at half height (probe, stopped at global route)
=================================================================

Run r15 left 14,278 overflowed tracks, 11,748 of them on the horizontal layers (met1 and met3), in the middle street over the header decision and the predictor. Its outer streets held few cells: 34,405 um2 in the 92.2 um north street and 31,923 um2 in the 90.9 um south street, a density of 0.13 and 0.12 against 0.40 in the middle street. This probe gave the middle street their height, so that it gets more horizontal tracks. It ran in a working copy of b078399 from the floorplan through global routing, with synthesis taken from r15 and one change: ``STREET_SHARE_NORTH`` and ``STREET_SHARE_SOUTH`` at 0.04 instead of 0.08. Nothing of it is committed.

The floorplan stage then gave streets of 43.9, 1,033.4 and 42.6 um (north, middle, south) in the same outline. The following table compares the probe with r15.

================================  ====================  ====================
Figure                            r15                   r16 (probe)
================================  ====================  ====================
Middle street height              936.8 um              1,033.4 um
Placed WNS, TNS                   +0.11 ns, 0 ns        -1.60 ns, -6.77 ns
Clock tree WNS, TNS after repair  +0.06 ns, 0 ns        -1.87 ns, -8.29 ns
Hold buffers at the clock tree    74                    59
Global route usage                60.89%                59.41%
Overflow met1, met2               5,907, 1,702          4,093, 1,157
Overflow met3, met4               5,841, 828            4,230, 513
Overflow, total                   14,278                9,993
================================  ====================  ====================

::

   Total          2479318       1473034           59.41%            10 / 10 / 9993

``make congestion`` finds 8,029 of the 9,923 sampled overflowed tracks in the middle street, again between x = 586 and 1,180 um, and 1,860 over the top macro row. ``cfg_event_start`` stays the largest root (14.0% of the crossings).

The overflow fell by 30%, but timing after placement got worse: the failing endpoints are the APB access sequencer of the configuration registers (``u_regs.read_wait``, ``u_regs.step``, ``bus_ready``), whose read-back reaches every stream's registers, and these lie farther apart in the taller street. The outer streets can give the middle street height, but only together with a shorter configuration read-back path. The clock-tree database of this probe also carries the flow mode's reset release of b078399, whose hold repair added one delay cell on ``rst_n`` in r15's placement.
