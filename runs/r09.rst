r09 Floorplan, clock gates and the first full pass
==================================================

1 Floorplan
-----------

Global routing of r08 overflowed over and beside ``u_pay0`` and in the north street. With streets of 337, 505 and 280 um the placer put about 134,000 um2 of cells in the north street (configuration register reads and part of the header decision), and 1,168 nets of that placement connect cells on both sides of the top macro row, whose macros block met1 to met4. The outer streets were therefore cut to 33 rows each, so that they hold only the port-0 registers of the macros beside them, and the middle street grew to 943 um.

The following table gives global routing of the global placement (before repair, 30 congestion iterations) for the same netlist of 03f7b76. Each probe was read at global routing before any further stage was run.

=====  ================================  =======  ============  ==========  ========  ===========
Probe  Streets (north, middle, south)    Density  Routability   HPWL (m)    Usage     Overflow
=====  ================================  =======  ============  ==========  ========  ===========
r08    337, 505, 280 um                  0.45     off           6.79        --        aborted [1]
A      90, 943, 90 um                    0.45     off           5.83        55.8%     42,211
B      90, 943, 90 um                    0.60     off           5.24        55.8%     62,221
D      90, 943, 90 um                    0.35     off           6.45        57.8%     15,156
E      90, 943, 90 um                    0.45     on            6.81        57.7%     7,077
G      90, 943, 90 um                    0.40     on            7.51        57.7%     465
H      90, 943, 90 um                    0.30     on            7.95        --        aborted [1]
K      as G, 60 um edge streets          0.40     on            8.02        --        aborted [1]
=====  ================================  =======  ============  ==========  ========  ===========

[1] The router stopped in its extra iterations with a usage of 65,535 on one edge (GRT-0228 or GRT-0229), at a macro's pin edge: ``(327, 106) usage=65533`` on the top of ``u_pay3`` in the old floorplan, ``(332, 271) usage=65535`` on the top of ``u_pay1`` in K.

In A the overflow left the macro passages and gathered in the middle street beneath ``u_pay0``, where the header decision is densest, and a denser placement (B) made it worse. Routability-driven placement inflates the cells in the tiles that its own estimate finds congested, and at 0.40 it brought the overflow down to 465. The design review of the change (findings F1 to F8) added a 60 um street with rows between each outer macro and the core edge (F2).

The aborts all happened at macro pin edges that lay on or within 0.3 um of a boundary of the router's 6.9 um cells, so the cell that holds the pins had almost no capacity. The macro rows now stand with their port-1 edges 0.8 um inside a routing cell (c6f7b06), which leaves every pin edge of both macro sizes at least half outside the macro.

2 Clock gates
-------------

After the clock tree of the new floorplan (run at density 0.45), the 108 clock gates each drove a tree of their own, up to three levels deep, below a leaf of the main tree. Their registers were clocked up to 1.2 ns after the free registers, hold repair inserted 1,295 delay cells, many of them on setup-critical paths (seven ``dlygate4sd3_1`` of 1.2 to 1.4 ns each on one path), and setup fell from -0.78 ns before hold repair to -5.79 ns after it.

Each gate is now split into copies that drive one cluster of registers directly, and only the root nets get a tree. The following table compares the clock tree stage on the same placement.

======================================  ==================  ==================  ==================
Figure                                  Gates with trees    Copies of 20 max    Copies of 10 max
======================================  ==================  ==================  ==================
Clock gates                             108                 276                 540
Hold before repair                      -1.91 ns            -0.85 ns            see section 4
Hold buffers inserted                   1,295               207                 see section 4
Setup after hold repair                 -5.79 ns            -0.88 ns            see section 4
======================================  ==================  ==================  ==================

With 20 registers a copy the worst gated register still arrived 1.1 ns late, because its gate drove 0.22 pF with a 1.0 ns slew, so the flow uses 10.

3 Aligner lane
--------------

With skew gone, the worst path of the block ran through the aligner's operation lane (-0.88 ns after the clock tree, about 45 cells from the reload pick to ``write_record``). The lane now takes registered one-hot stream selects and picks its reload a cycle ahead (596b328). Placed at density 0.35 with routability-driven placement, the block's worst setup slack became +0.08 ns (TNS 0), with the worst path in ``u_regs``.

4 First full pass
-----------------

The flow of c6f7b06 was run from synthesis with the RTL of 596b328 (96,638 cells after synthesis, 15,750 scan flops), and the route stage of bcd7d41 took it on with the congestion that global routing left. Threads were 10 from placement on.

==========================================  ==========================
Stage                                       Figure
==========================================  ==========================
Global placement (routability, 0.40)        HPWL 8.10 m, cells inflated by 49%
Placement, after repair                     WNS -0.06 ns, TNS -0.16 ns, 113,144 cells without taps
Clock tree, 108 gates split into 540        skew 2.64 ns (see below)
Clock tree, after setup and hold repair     WNS -1.70 ns, TNS -15.9 ns, hold +0.05 ns, 284 hold buffers
Global route, 50 extra iterations (63 min)   42,003 overflows, 71.3% of tracks, WNS -7.52 ns
Detailed route                              not started, the run was stopped
==========================================  ==========================

The placed worst path runs from ``u_pay2``'s read port through 16 wire buffers to the CCM's read register (``cr_data[64]``), which the routability-driven placer put about 1.5 mm away. The placement picture shows why global routing still overflows at the top-left passages: with its cells inflated, the placer filled the north street, the west edge street and the south street, and the configuration registers (cyan) stand in the north-west corner, so their reads cross the top macro row again.

The gate copies bound the registers per gate but not the distance between them. The configuration words of ``u_regs`` have their 32 bits placed beside their readers all over the die, so a copy of 8 registers can span 2 mm (median span 329 um), and its registers are clocked up to 2.6 ns after the free ones. A split that also bounds the span was tried (section 5).

Global routing of the clock-tree database did not converge. Its demand was 1.78 million track units against 1.55 million on the global placement (probe M), because placement repair added 14,126 buffers on the long nets of the spread placement and the tree and hold repair added their own. The overflow was summed over the die from the congestion report (its first 20,000 entries, which cover the west half).

::

   met1            608932        477576           78.43%            11 /  1 / 13099
   met2            687778        556557           80.92%             2 / 14 / 13269
   met3            715533        488348           68.25%            15 /  2 / 10422
   met4            483805        256786           53.08%             2 /  5 / 5213
   Total          2496048       1779267           71.28%            30 / 22 / 42003
   worst slack max -7.518

=====================================  =========
Region (west half)                     Overflow
=====================================  =========
Middle street                          18,250
Top macro row, over the macros         9,339
Bottom macro row, over the macros      2,493
North and south streets                1,059
Gaps in the macro rows                 322
=====================================  =========

The middle street under ``u_pay0`` and ``u_tbl_stream``, where the header decision sits, is congested throughout, and its overflow shows vertical stripes at the met4 straps, where the strap vias take met2 and met3 tracks. The router pushed the rest over the macros. Detailed routing was not started, since with this overflow it would not converge. A probe at global placement is therefore not enough: demand grew by 15% from global placement to the clock tree, so the next floorplan and placement changes must be judged at global routing of the clock-tree database.

5 What is open
--------------

- Global routing after the clock tree: 42,003 overflows at 71% of the tracks on met1 to met4. The wire demand must fall by about a fifth, through fewer repair buffers (a tighter placement of the header and aligner, which the routability mode spreads), a sparser met4 grid in the middle street, or less wiring in the header decision.
- The outer and edge streets fill with inflated logic. Partial blockages of 25% over them during global placement (probe P) left 16 overflows on the global placement instead of 1,596, with 7.62 m of wire instead of 8.10 m, and were taken into the flow for run r10.
- The gate copies bound the registers per gate but not their span. A trial that also bounded the span to 60 um made 3,144 gates, cut the skew from 2.64 to 1.51 ns and the hold buffers from 284 to 73, but spread each enable over up to 32 gates across the die, and setup after repair fell to -9.87 ns (TNS -2,974 ns). It was not kept. The configuration words need their gates placed with their registers, or no gate at all.
- No detailed route, GDS, extraction, RC fit, stage slack shift or whole ``signoff run`` yet.
