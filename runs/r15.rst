r15 Frozen RTL to GDS with the converging global route, and the whole sign-off
==============================================================================

This run takes the frozen RTL (4c53059: the synthesis change of 243bacf and the predictor change) through the flow of 3718c33 (10 global-route iterations, detailed routing to iteration 10) to GDS, and runs the whole ``signoff run`` with ``--record`` on the result. It ran in a working copy whose flow, RTL, constraints and settings equal 3718c33. Synthesis to the clock tree ran with 6 threads and the route stages with 8.

1 Synthesis, placement and clock tree
-------------------------------------

=====================================  ====================================  ====================================
Figure                                 r11                                   r15
=====================================  ====================================  ====================================
Synthesis (cells with macros, area)    96,646, 731,764 um2                   95,480, 725,571 um2
Core, at 48% and 1.5:1                 2,932.96 x 1,955.68 um                2,929.74 x 1,952.96 um
Global placement HPWL                  7.58 m (r10)                          7.36 m
Place stage buffers for slew           13,588 in 9,039 nets                  12,328 in 8,978 nets
Placed WNS, TNS                        -0.34 ns, -1.72 ns                    +0.11 ns, 0 ns
Clock gate copies                      2,099                                 1,488
Clock tree WNS, hold after repair      +0.07 ns, +0.05 ns (56 buffers)       +0.06 ns, +0.05 ns (74 buffers)
Setup skew (clk, pclk)                 1.56 ns                               1.46 ns, 0.51 ns
=====================================  ====================================  ====================================

2 Global route
--------------

With 10 extra iterations (4 min) global routing left 14,278 overflowed tracks at 60.89% usage and 13.32 m of wire, against 92,333 at 70.6% in r11.

::

   met1            600169        416286           69.36%             6 /  1 / 5907
   met2            686889        443525           64.57%             1 /  6 / 1702
   met3            710418        445600           62.72%             5 /  1 / 5841
   met4            482549        204683           42.42%             1 /  3 / 828
   Total          2480025       1510094           60.89%            13 / 11 / 14278

``make congestion`` on this database finds 11,325 of the 14,173 sampled overflowed tracks in the middle street between x = 290 and 1,477 um, and 2,677 over the top macro row. cfg_event_start is now the largest root (12.2% of the crossings), because each bit still runs from its register to its stream's window bank and to the APB read-back, followed by ``u_predictor.visit`` (7.4%), ``grp_p0_wdata`` (4.4%) and the configuration words' gate enables (3.6%). ``cfg_anchor`` and ``stream_load`` came to 2.7% and 2.6%, against 5.7% and 5.2% on r11's clock-tree database with the same 10 iterations.

The placement shows why these nets are long: the placer lines up each configuration field of all 12 streams in its own band, between that field's readers, for example ``cfg_aa`` at about x = 150 um, ``cfg_event_gap`` at 380 to 610, ``cfg_anchor`` at 610 to 1,090, ``cfg_event_start`` at 1,100 to 1,280 and the window banks' event numbers at 1,390 to 1,620 um (mean positions of each stream's flops), so that one stream's registers lie up to 1,450 um apart.

Two probes of this database's settings, each through the clock tree and global routing in its own working copy, changed nothing and are not kept: clock-gate copies of at most 20 registers gave 1,485 copies and 14,341 overflowed tracks, and routability-driven placement with the global router's estimate (``-routability_use_grt``, with the layer adjustments set) inflated cells by 102% and left 15,772.

3 Detailed route
----------------

Detailed routing took 51 minutes on 8 threads for 11 passes and converged far better than in r11, because its guides no longer detour.

===========  ==========  ==========
Iteration    r11         r15
===========  ==========  ==========
0            290,550     118,408
1            192,649     54,175
2            184,949     47,727
3            121,030     12,444
4            102,997     4,348
5            89,719      3,012
6                        2,676
7                        2,385
8                        2,274
9                        2,059
10                       1,740
===========  ==========  ==========

The 1,740 violations that remain (1,417 shorts, 314 metal spacing) involve only 95 nets, and 1,143 of them are wires of 42 nets across ``u_pay0`` in the top macro row, where global routing laid their guides over the macro with overflow. Some of these nets run within the middle street just below the macro row and were detoured over it, and others join cells in the north street above ``u_pay0`` to the middle street, for example ``rst_core_n`` from its driver at y = 1,941 um and chains of wire buffers at y = 1,881 um. In the outer streets, over the width of the macros, stand 1,029 wire buffers (15,067 um2) and 481 fanout and slew buffers from the repairs, 2,168 other logic cells and 654 registers, of which only 170 belong to the macro wrappers: the repairs buffer long nets along straight lines across the macro rows, and legalization puts those buffers into the outer streets. The route has 10.64 m of wire and 1,100,915 vias, and 1,881 nets over the antenna ratio, since no antenna repair ran.

4 Sign-off
----------

``make signoff SIGNOFF_FLAGS=--record`` built fill, the final database and the GDS (2 minutes) and ran the whole command (40 minutes, the deck DRC most of it). The verdict was SIGNOFF FAIL with 21 checks passed. runs/r15/signoff.txt holds the command's output and runs/signoff.csv the recorded figures.

==========================  ==========================================================================
Check                       Result
==========================  ==========================================================================
bench, coverage, mutants    pass: 16 runs, 97.9% of lines and 96.0% of branches, 93.3% and 85%
gatesim, equiv              pass on the synthesized and final netlists
rtl                         the check passes (7 of 8 items); the eighth item is the pending row that
                            r11 left, which now fails nothing, and the row is removed
structure, crossings        pass
placement, macros, grid     pass, 114,297 placed cells, utilization 55.1%
routing                     open: 1,772 markers (1,483 shorts, 288 spacing, 1 cut spacing), 149 shorts
antenna                     open: 1,881 nets (no antenna repair ran)
drc                         open: 2,002 violations (m2.2 1,176, m1.2 526, m2.7 146, m3.2 82, m1.7 39,
                            m4.2 27, 6 others)
lvs                         open: 6 shorts; 26 and 10,623 wire faults at the 1 and 2 kbyte SRAMs
power, ir                   pass: 184.8 mW at tt on the workload, drop 0.068% on vccd1, 0.061% on vssd1
slack                       open: see below
electrical                  open: 773 slew and 167 capacitance misses at ss
clocks                      open: 220 clock pins over 150 ps at tt (701 ps worst); port skew passes
sdc, constrained,           pass
exceptions, corners,
parasitics
==========================  ==========================================================================

The timing figures by mode and corner (worst slack in ns) are the following.

==========  ============  ==========  ==========  ==========  ==========
Mode        Corner        Setup       Hold        Recovery    Removal
==========  ============  ==========  ==========  ==========  ==========
func        ss            -5.409      +0.032      +6.807      +0.621
func        ff            -3.843      -0.052      +10.833     +0.217
shift       ss            +8.180      +0.032      -12.609     -0.730
shift       ff            +11.692     -0.052      -6.149      -0.228
==========  ============  ==========  ==========  ==========  ==========

The worst func setup paths run from ``scan_in`` to scan inputs, and ``scan_out`` misses its output budget by 10.66 ns: the limits give the scan ports 16 and 18 ns in every mode, which exceeds the 13.333 ns clk period in func mode. Without them the worst functional path misses by 4.03 ns at ss (``grp_p0_addr[2]`` to ``u_regs.local_read[4]``, then the predictor's coming select from ``visit``), 876 endpoints in all, because the global-route stage repairs nothing while overflow is left. In shift mode ``rst_n`` reaches the APB abort flag through the bypassed reset synchronizer against the 13.333 ns crossing bound, and reaches the core synchronizer's flops with no delay, while the flow mode, which the repairs use, does not time its hold.

The scan shift simulation (all 8 chains, 0 mismatches), the four-state reset check and the floorplan check passed on this run's netlists and database.

5 ECO probe on the routed database
----------------------------------

A scripted repair stage was tried on a copy of this run's routed database: it removed the wires of the 84 routed nets that the router's last report names (``rst_core_n`` and two clock leaf nets among them) and routed them again incrementally with 10 iterations. The router twice stopped with DRT-1231 on a reset pin whose net had not been ripped up, as seen before on such databases; the stage then removed that net's wires too and started again. The third attempt's passes left 10,245 violations after the first and still 8,083 after the ninth, against the 1,740 it started from, and the probe was stopped. It is not committed. The guides of these nets cross the top macro row, so a repair has to give them new global routes first.

6 Correlation and stage margins
-------------------------------

``make rc-fit`` fitted the per-layer RC again on this run's routed database (flow/rc_layers.tcl, with its generator): 6.3% at the median and 13.9% at the 90th percentile on 27,668 nets over 50 um, where the kit's values miss the bars on met1 (26.5% at the 90th percentile) and met4 (10.1% at the median). ``make slack-shift`` compared each stage's slack on the 200 worst endpoints of the project's own extraction: the route stage's median shift is +0.07 ns, but 70 endpoints moved by more than its 0.2 ns margin, up to 12.16 ns, on nets that global routing detours, and the clock-tree stage is 2.1 ns optimistic at the median. The place stage's dump lacks 27 of those endpoints, the enables of gate copies that the clock-tree stage creates. The margins therefore stay underived. runs/r15/correlation.txt holds both reports.

7 Hand-off views
----------------

``make views`` ran on this database for the first time (9 minutes on 4 threads): OpenRCX parasitics and a Liberty timing model for each corner, each corner in a session of its own, and the abstract LEF (2,949.98 x 1,974.72 um, 263 pins). The models keep the corners apart, for example ``m_axis_tvalid`` at 4.56, 2.54 and 1.68 ns from ``clk`` at ss, tt and ff. They rest on a route with violations and on typical-only SRAM views, so they are estimates, and they are build products that are not committed.

8 Antenna repair on the routed database (probe)
-----------------------------------------------

The route stage's antenna round (``ANTENNA_ROUTE_ROUNDS``, 0 in the committed settings) was tried on a copy of this run's routed database, with the DRT-1231 handling of section 5. ``repair_antennas`` found 3,185 antenna violations on 1,881 nets and placed 8,342 diodes in five iterations (it warns that one iteration suits a detailed route). The incremental route that followed stopped once on the same reset pin, and after the restart left 152,355 violations after its first pass and about 177,000 at 80% of its second, so the probe was stopped. Diodes at this count need room that the congested west does not have. It is not committed.

9 What this run decided
-----------------------

The RTL is frozen at 4c53059, and the README states the outline. Detailed routing converges once the global router is stopped before it diverges. What remains is where global routing still overflows: the middle street over the header decision and the predictor, and the nets that then cross the top macro row over ``u_pay0``. Timing and electrical repair after global routing, and antenna repair, wait for that overflow to go. After this run the flow mode also times the reset release, so that the clock-tree stage's hold repair meets removal at the core reset synchronizer (b078399, checked at the clock-tree stage on this run's placement only).
