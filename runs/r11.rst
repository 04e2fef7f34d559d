r11 First pass to GDS and the whole sign-off
============================================

This run takes the placement of r10 (RTL 596b328, flow 827ead6) through a new clock-tree stage, global and detailed routing, fill and GDS, and runs the whole ``signoff run`` on the result. Routing was not expected to be clean. The aim was a full set of sign-off figures and a diagnosis of the overflow.

1 Clock tree
------------

In r10 the worst path after the clock tree was a configuration word's gate enable, because one ``nor2_1`` drove the GATE pins of all the word's copies across the die. Two changes went into the clock-tree stage (dcf7b38), and its database was built in a working copy from r10's placement with those committed scripts before the route stages took it on. A gate is now split until each copy holds at most 10 registers within 120 um (half perimeter), and ``repair_design`` runs after the split, so that the enables are buffered like any other net.

The following table compares the stage on the same placement.

==========================  ====================  ====================
Figure                      r10                   r11
==========================  ====================  ====================
Gate copies                 not recorded          2,099
Enable buffers              none                  601 in 126 nets
Skew (clk)                  2.53 ns               1.56 ns
WNS before repair           not recorded          -0.65 ns
WNS, TNS after repair       -1.80 ns, -70.6 ns    +0.07 ns, 0 ns
Hold after repair           +0.05 ns, 253 bufs    +0.05 ns, 56 bufs
==========================  ====================  ====================

2 Global route
--------------

Global routing of the clock-tree database (20 extra iterations, 15 minutes) left more overflow than in r10, because the clock tree now has 2,876 nets.

::

   met1            604136        468514           77.55%            13 /  2 / 21883
   met2            687778        549663           79.92%             3 / 14 / 38439
   met3            715533        477012           66.67%            11 /  2 / 16164
   met4            483805        263016           54.36%             2 /  9 / 15847
   Total          2491252       1758205           70.58%            29 / 27 / 92333

The router's congestion report lists 20,000 overflowed routing cells, which carry 46,979 of the 92,333 overflowed tracks, and ``make congestion`` (scripts/congestion_map.py) reads the figures below from them. In that sample the overflow lies almost entirely west of x = 1,480 um, over the header decision and the predictor, although the cell density there (0.37 to 0.45 in 295 um bands of the middle street) is the same as in the aligner's half, which has tracks to spare. The table gives the overflow of the middle street in ten bands from west to east.

===============  ==========  ===============  ==========
x (um)           Overflow    x (um)           Overflow
===============  ==========  ===============  ==========
0 to 290         1,469       1,477 to 1,773   607
290 to 586       3,561       1,773 to 2,070   9
586 to 883       7,272       2,070 to 2,367   17
883 to 1,180     12,075      2,367 to 2,663   2
1,180 to 1,477   10,223      2,663 to 2,960   1
===============  ==========  ===============  ==========

Each net that crosses an overflowed routing cell was traced back through its buffers to the signal that drives it. A few broadcast signals account for nearly half of all such crossings (238,885 in 16,855 root signals). The table lists the largest.

=========================================  ==========  ==========
Root signal                                Crossings   Cumulative
=========================================  ==========  ==========
``u_predictor.visit`` (12 one-hot bits)    11.5%       11.5%
``cfg_event_start`` (12 x 39 bits)         5.8%        17.3%
``stream_load`` (12 bits)                  4.9%        22.2%
``cfg_anchor`` (12 x 32 bits)              3.8%        26.0%
header stream-select terms into the s2     6.9%        32.9%
window registers (4 nets, 770 to 1,195
loads each)
gate enables of the configuration words    2.5%        35.4%
``grp_p0_wdata`` (APB write data)          2.4%        37.8%
``clk``, ``scan_en``, ``rst_core_n``,      6.1%        43.9%
``test_mode``
=========================================  ==========  ==========

``u_predictor.visit`` selects the coming stream in an AND-OR multiplexer over every stream's configuration and next window, so each bit must reach all of its stream's register bits, which the placer spreads along the multiplexer's output bits. The header's select terms do the same for the window state of the matched stream. The configuration words have a second reader in the APB read-back, which pulls them away from the predictor. ``test_mode`` now reaches all 2,207 gate copies. These are properties of the netlist, and the next step is an RTL change that shortens them (a binary or locally repeated stream select, configuration words read back through a narrower path). Run r12 showed that a lower placement density in the west only moves the hot area.

3 Repairs skipped on overflow
-----------------------------

With overflow left, nets and clock branches that detour make the global-route slack meaningless (WNS -20.8 ns, hold -0.67 ns on a scan input). A hold repair on these parasitics ran for 50 minutes without finishing its first iteration, and the first antenna repair iteration (7,872 diodes, 7,013 nets rerouted) took over 20 minutes. The global-route stage now skips both, and every other repair, while overflow is left (292c46c, 20b21e5), and the clock-tree stage's repair stands. Detailed routing was capped at 5 iterations with no antenna round after it.

4 Detailed route, GDS and sign-off
----------------------------------

Detailed routing ran 6 passes (iterations 0 to 5), and the two route stages took 2 h 29 min on 8 threads, 15 minutes of it global routing. It ended with 89,719 violations (290,550 after the first pass), 2,101 nets over the antenna ratio and 12.24 m of wire. Fill, the final database, DEF, netlists and GDS followed (``make gds``), and the whole ``signoff run`` with ``--record`` took 41 minutes, the deck DRC most of it. The verdict was SIGNOFF FAIL with 21 checks passed, and every failed check now has a row in signoff/pending. runs/r11/signoff.txt holds the command's summary lines, and runs/r11/layout.png the routed layout.

==========================  ==========================================================================
Check                       Result
==========================  ==========================================================================
bench, coverage, mutants    pass: 16 runs, 97.9% of lines and 96.0% of branches, 93.3% and 85%
gatesim, equiv              pass on the synthesized and final netlists
rtl                         fail: 2,305 registers differ by name (widened register arrays, run r12)
structure, crossings        pass, with the listed constant output and unread inputs
placement, macros, grid     pass, utilization 55.6%, taps within 13.8 um
routing                     fail: 32,174 router markers, no opens
antenna                     fail: 2,101 nets
drc                         fail: 29,973 violations
lvs                         fail: 270 shorts, router wires on the SRAMs' inner met1
power, ir                   pass: 191 mW at tt on the workload, drop 0.061% (1.1 mV) on each rail
slack                       fail: setup -19.23 ns at ss, hold -0.74 ns (func) and -1.26 ns (shift)
electrical                  fail: 2,921 slew and 499 capacitance misses at ss
clocks                      fail: 75 clock pins over 150 ps at tt, port skew 0.58 and 1.53 ns
sdc, constrained,           pass
exceptions, corners,
parasitics
==========================  ==========================================================================

The worst setup path runs from ``u_predictor.visit[5]`` to ``u_predictor.selected_event[30]``, one of the broadcast selects of section 2, and the misses lie where the route detours around overflow. The drop of 0.061% feeds each rail at every block pin on the met5 straps, so it says little until the chip's real feed points are known. The 150 ps clock slew misses and the port skew come from clock nets through the same congested area.

The fitted per-layer RC (``make rc-fit``, flow/rc_layers.tcl) meets the correlation bars on the 27,336 nets over 50 um that neither detour nor cross a macro (median 6.9%, 90th percentile 13.9%), where the kit's values miss them on met1, met3 and met4. It rests on a route with 89,719 violations, so it is to be fitted again on a clean route before any stage uses it. The stage margins could not be derived: against the project's own extraction the clock-tree stage saw 14.6 ns more slack than sign-off at the median, which is the detours, and the placement dump has no gate-copy endpoints (runs/r11/correlation.txt). The scan shift simulation, the four-state reset check and the floorplan check ran after the command, as ``make signoff`` runs them.

Not done in this run: antenna repair, timing repair after the clock tree, and the hand-off views (``make views``).
