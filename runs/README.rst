Linnet-ISF runs
===============

1 Run table
-----------

Each run that decided something is listed below, with its record beside this file. Timing is the worst setup slack at ss, 1.60 V, 100 C with 5% derates and 0.4 ns uncertainty, with ideal clocks before the clock tree.

===  =================================  =======  =====================  ===========  ==========  ==========  ==========  ========  ====  ==================
Run  RTL                                Streams  Stage reached          Cells        WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC   Area
===  =================================  =======  =====================  ===========  ==========  ==========  ==========  ========  ====  ==================
r01  working tree before c0034ae        16       detailed placement     114,484      -0.706      -72.2       +0.146      not run   not   3.07 mm2, 51%
r02  d572479                            12       global placement       95,254 [1]   not timed   not timed   not timed   not run   not   0.73 mm2 cells [1]
r03  d572479                            12       repair, stopped        95,254 [1]   not timed   not timed   not timed   not run   not   not reached
r05  d572479                            12       detailed placement     96,646 [2]   -2.98       -1,115.6    not timed   not run   not   not recorded
r06  03f7b76                            12       clock tree             110,834      -3.10       -1,712.5    +0.05       not run   not   1.10 mm2 cells
r07  03f7b76                            12       global route           110,834      -10.70      not read    -0.21       201,136   not   1.10 mm2 cells
r08  03f7b76                            12       global route           113,503      -2.91 [3]   -988.6 [3]  +0.05 [3]   192,952   not   1.16 mm2 cells
r09  596b328, flow c6f7b06 to bcd7d41   12       global route, stopped  113,144 [5]  -1.70 [4]   -15.9 [4]   +0.05 [4]   42,003    not   1.13 mm2 cells
r10  596b328, flow 827ead6              12       global route, stopped  111,986 [6]  -1.80 [4]   -70.6 [4]   +0.05 [4]   47,147    not   not recorded
r11  596b328, flow 20b21e5              12       GDS, whole sign-off    117,574 [7]  -19.23      -7,745      -0.74 [8]   92,333    [9]   1.23 mm2, 55.6%
r12  596b328 with a synthesis change    12       global route, stopped  not read     +0.10 [4]   0 [4]       +0.05 [4]   240,090   not   not recorded
r13  596b328 with a predictor change    12       global route, stopped  not read     +0.02 [4]   0 [4]       +0.05 [4]   120,300   not   not recorded
r14  596b328 with 243bacf's synthesis   12       global route [10]      not read     +0.04 [4]   0 [4]       +0.05 [4]   14,600    not   not recorded
r15  4c53059 (frozen), flow 3718c33     12       GDS, whole sign-off    114,297 [7]  -5.41 [11]  -653.3      -0.05 [12]  14,278    [13]  1.19 mm2, 55.1%
r16  b078399 with outer streets halved  12       global route, stopped  not read     -1.87 [4]   -8.29 [4]   +0.05 [4]   9,993     not   not recorded
r17  e558d2f, read-back change          12       global route, stopped  not read     +0.02 [4]   0 [4]       +0.05 [4]   8,401     not   not recorded
r18  bc24c18, outer streets halved      12       global route, stopped  not read     -0.17 [4]   -0.31 [4]   +0.05 [4]   7,990     not   not recorded
r19  bc24c18, read-back change          12       GDS, whole sign-off    not read     -7.27 [15]  -1,499      -0.34 [16]  8,401     [17]  1.14 mm2
r20  d519d2a, crossbar density 0.31     12       global route, stopped  not read     +0.07 [4]   0 [4]       +0.05 [4]   1,125     not   not recorded
r21  d519d2a, the other router          12       global route, stopped  not read     not read    not read    not read    [14]      not   not recorded
r22  8926ecb, crossbar, gate copies     12       GDS, whole sign-off    111,766 [7]  -3.52 [18]  -1,368      -0.01 [19]  1,202     [20]  1.15 mm2
r23  e9281c8, ECO stage on r22          12       ECO route, stopped     not read     -0.79 [21]  -19.6 [21]  +0.05 [21]  as r22    not   not recorded
r24  r22 with an antenna round          12       route, stopped         not read     not read    not read    not read    as r22    not   not recorded
r25  f55dcee, ECO stage on r22          12       GDS, whole sign-off    not read     -2.99 [22]  -282.6      -0.11 [23]  1,178     [24]  not recorded
r26  de8e346, a select flop per word    12       global route, stopped  95,782 [25]  -0.08 [4]   not read    +0.05 [4]   10,960    not   not recorded
r27  29afd09, two ECO rounds            12       GDS, whole sign-off    122,793 [7]  -0.53 [26]  -1.2        -0.07 [27]  1,038     [28]  1.20 mm2, 55.3%
r28  r27, macro interiors closed        12       global route, stopped  not read     -1.73 [29]  not read    -0.13 [29]  1,038     not   not recorded
r29  r27, met4 strap pitch (probe)      12       global route, stopped  not read     not read    not read    not read    231 [30]  not   not recorded
r30  0572997, clean checkout            12       GDS, whole sign-off    121,644 [7]  -0.45 [31]  -1.4        +0.02 [32]  415       [33]  1.19 mm2, 55.1%
r31  r30, third ECO round (probe)       12       GDS, whole sign-off    not read     -0.50 [34]  -0.66       -0.03 [35]  as r30    [36]  not recorded
r32  87a920f, no synthesis buffers      12       global route, stopped  104,188      -0.46 [4]   -5.09 [4]   +0.05 [4]   7         not   not recorded
r33  433e706, driver buffers            12       global route, stopped  98,494       -0.15 [4]   -3.26 [4]   +0.06 [4]   2 [37]    not   not recorded
r34  e12bdd0, clean checkout            12       GDS, whole sign-off    113,117 [7]  +0.06       0           +0.05 [38]  2 [37]    [39]  1.12 mm2, 53.8%
r35  r34 with repairs at 2 tracks       12       GDS, whole sign-off    113,580 [7]  +0.15       0           +0.04 [38]  2 [37]    [40]  1.13 mm2, 54.0%
r36  r34, third ECO round (probe)       12       GDS, whole sign-off    113,348 [7]  +0.07       0           +0.05 [38]  as r34    [41]  1.12 mm2, 53.8%
r37  r35, antenna round kept wires      12       ECO route, stopped     not read     not read    not read    not read    as r35    not   not recorded
r38  f2c58fa, clean checkout            12       GDS, whole sign-off    113,580 [7]  +0.15       0           +0.04 [38]  2 [37]    [42]  1.13 mm2, 54.0%
r39  r36, antenna rounds kept wires     12       antenna round [43]     not read     not read    not read    not read    as r34    not   not recorded
r40  r36, diodes before whole route     12       ECO route [44]         not read     not read    not read    not read    as r34    not   not recorded
r41  r36, antenna round, held nets      12       GDS, whole sign-off    not read     +0.07       not read    not read    as r34    [45]  not recorded
r42  r38, antenna stage (probe)         12       antenna stage [46]     not read     not read    not read    not read    as r38    not   not recorded
r43  aa6b89f on r38's build             12       GDS, whole sign-off    113,713 [7]  +0.15       0           +0.04 [38]  as r38    [47]  1.13 mm2, 54.0%
r44  f504caf, clean clone [49]          12       GDS, whole sign-off    113,713 [7]  +0.15       0           +0.04 [38]  2 [37]    [50]  1.13 mm2, 54.0%
r45  fb7ee0c on r38's build             12       GDS, whole sign-off    113,713 [7]  +0.15       0           +0.04 [38]  as r38    [48]  1.13 mm2, 54.0%
r46  f504caf, port keepouts (probe)     12       global route, stopped  not read     +0.07 [4]   0 [4]       +0.05 [4]   1         not   not recorded
r47  8fdafb8, clean checkout            12       GDS, whole sign-off    113,713 [7]  +0.15       0           +0.04 [38]  2 [37]    [51]  1.13 mm2, 54.0%
r48  16ccef8 on r44's clock tree [52]   12       GDS, whole sign-off    113,534 [7]  +0.08       0           +0.05 [38]  0         [53]  1.12 mm2, 53.9%
r49  006366c, probe [54]                12       global route           116,135      -0.05 [54]  -0.10 [54]  +0.05 [54]  0         not   not recorded
r50  4809352, clean checkout            12       GDS, whole sign-off    117,160 [7]  +0.30       0           +0.04 [38]  0         [55]  1.14 mm2, 54.2%
r51  69d037e, probe [56]                12       global route           115,694      +0.07 [56]  0 [56]      +0.05 [56]  0         not   not recorded
r52  6de1931, clean checkout            12       GDS, whole sign-off    116,853 [7]  +0.27       0           +0.04 [38]  0         [57]  1.14 mm2, 54.2%
r53  69aa55b, margins (probe) [58]      12       global route           115,892      +0.19 [58]  0 [58]      +0.05 [58]  0         not   not recorded
r54  2fd83bc, clean checkout            12       GDS, whole sign-off    116,934 [7]  +0.39       0           +0.05 [38]  0         [59]  1.14 mm2, 54.2%
r55  7f95fd5, clean checkout            12       GDS, whole sign-off    119,336 [7]  +0.54       0           +0.05 [38]  0         [60]  1.16 mm2, 54.6%
r56  a30f53c and fd85692 [61]           12       ECO round 1, stopped   132,212      -0.23       -2.3        +0.05       1         not   50.2% at floorplan
r57  d4daf2b, clean checkout [62]       12       antenna, stopped       131,801      -0.85       -38.1       +0.05       0         not   50.2% at floorplan
r58  e80a4d6 on r57's build [63]        12       antenna, stopped       131,801      -0.009      -0.009      +0.05       0         not   50.2% at floorplan
r59  02d84bc to 4a25d69, clean [64]     12       ECO round 2, stopped   134,324      +0.166      0           +0.05       0         not   50.6% at floorplan
r61  02d84bc, kit of 3116178 [65]       12       ECO round 2, stopped   188,021      +0.135      0           +0.037      0         not   57% at global route
r62  02d84bc, r61's build [66]          12       GDS, whole sign-off    142,893      +0.135      0           +0.051      0         [67]  not recorded
r63  02d84bc, r62's build [68]          12       GDS, whole sign-off    139,558      +0.135      0           +0.051      0         0     not recorded
===  =================================  =======  =====================  ===========  ==========  ==========  ==========  ========  ====  ==================

r04 records the mutant check in CI, which has no layout stage. r12, r13, r16, r18, r21 and r24 ran in working copies and changed the flow and the RTL as their records say, and none of these changes is committed. r17, r20 and r23 also ran in working copies, and their changes were committed after them (bc24c18, 1b7df83, e9281c8). r25 ran the ECO stage of f55dcee without its clock buffers on r22's database, and r26 ran de8e346, whose RTL change 29afd09 replaced. r29 rebuilt r27's power grid in a working copy, and r30 ran the whole flow of 0572997 from a clean checkout in one ``make signoff``. r31 ran one more ECO round on r30's database in a working copy, with the changes that a8ebe0a then committed. r34 ran the whole flow of e12bdd0 from a clean checkout in one ``make signoff``. r35 ran r33's working copy on from global routing with the flow of e2e965e and repairs allowed at 2 overflowed tracks, which 817dc51 then committed, r36 ran a third ECO round on r34's database in a working copy with the fixes of b4c1fbe and f470297, and r37 ran an antenna round on r35's database in another working copy. r38 ran the whole flow of f2c58fa from a clean checkout in one ``make signoff``. r39, r40 and r41 ran on r36's database in r36's working copy, r39 with antenna-round scripts that are not committed and r41 with the scripts in runs/r41/. r42 ran the antenna stage of b5c4b18 on a copy of r38's ECO database in a working copy. r43 ran ``make signoff`` in r38's working copy updated to aa6b89f, whose stamps left every stage up to the ECO rounds as r38 built them. r45 did the same with fb7ee0c. r44 ran the whole flow in one ``make signoff`` from a clean clone, updated while it ran as its footnote says. r47 ran the whole flow of 8fdafb8 from a clean checkout in one ``make signoff``, r49 ran two clean clones to the global route, r50 ran the whole flow of 4809352 from a clean checkout in one ``make signoff``, r51 ran two probes to the global route, and r48 ran ``make signoff`` from global routing in a clean clone of 16ccef8, as its footnote says. r46 ran from the floorplan to global routing in a working copy of f504caf with a floorplan change that is not committed, on r38's kit and synthesis, with 6 threads. r32 and r33 ran from global placement (r32) and from the place stage (r33) to global routing in working copies, on r30's synthesis, floorplan and power grid, with the changes that 433e706 then committed; their cell counts are the place stage's, without tap, fill and decap cells. r27 ran to detailed routing with the flow of f71f509 and then the ECO rounds of 2972260 and 3c6bfb5 in two working copies (runs/r27.rst), and r28 changed its global route in a working copy. Runs r06 and r07 used the flow of 317c0f4, and r08 that of 174e023. Cell counts leave out tap cells. r09 also records the global-route probes that chose its floorplan and placement settings.

[1] After synthesis. The place stage at 12 streams did not converge (r03), so no placed count or timing is recorded for it.

[2] Before repair, with the fanout trees.

[3] After the clock tree. Placement gave -1.05 ns and -408.8 ns, and global routing gave -6.55 ns on its own parasitics (hold -0.84 ns) before any repair at that stage.

[4] After the clock tree. Placement gave -0.06 ns and -0.16 ns in r09, and -0.34 ns and -1.72 ns in r10.

[5] Placed, without taps. Global routing of the clock-tree database did not converge, so no detailed route was started.

[6] The legalizer's count after placement, taps left out.

[7] Sign-off's placed cells, without fill, decap and tap cells. From r11 on, the timing columns are sign-off's figures at ss with extracted parasitics, and the area is the cell area with sign-off's utilization of cells, taps and macros. r12 and r13 are probes that stopped at global routing, with their clock-tree figures.

[8] func mode at ss, on scan inputs. Shift mode misses removal at the core reset synchronizer by 1.26 ns.

[9] 29,973 violations of the kit's deck and 32,174 router markers, after detailed routing capped at 5 iterations.

[10] r14 also measured the global router's extra congestion iterations on r11's clock-tree database. The overflow of r10 to r13 was read after 20 to 50 of them, where the router's detours pile up: the same database left 18,148 overflowed tracks after 10 iterations and 93,689 after 20. r12 and r13 judged again with 10 iterations left 53,646 and 60,441. From r14 on, global routing runs 10 iterations.

[11] func mode at ss, on a scan input, whose budget exceeds the func-mode period. The worst functional path misses by 4.03 ns (876 endpoints), and TNS is over all 883 missing endpoints. In shift mode rst_n misses recovery at the abort flag by 12.61 ns.

[12] func mode at ff, on a scan path; +0.032 ns at ss. Shift mode misses removal at the core reset synchronizer by 0.73 ns.

[13] 2,002 violations of the kit's deck and 1,772 router markers, after 11 detailed-route passes that left 1,740 violations.

[14] 78,909 of 110,640 nets with overflow, in that router's own count (runs/r21.rst).

[15] func mode at ss, the read-back select from the access address to u_regs.local_read; 1,127 endpoints.

[16] func mode at ss, from the APB write data to configuration words; -0.168 ns at ff.

[17] 2,113 violations of the kit's deck and 1,643 router markers, after 11 detailed-route passes that left 1,622 violations.

[18] func mode at ss, from the predictor's visit select to selected_start; 1,363 endpoints.

[19] func mode at ff, -0.009 ns at one endpoint; -0.004 ns at tt.

[20] 1 violation of the kit's deck (npc.2) and 16 router markers, after 11 detailed-route passes that left 16 violations.

[21] The ECO stage's own timing on the OpenRCX extraction of r22's route after its repair, with the touched nets estimated from placement; its detailed route did not finish (runs/r23.rst).

[22] func mode at ss, the read-back select from the access address to u_regs.local_read; 614 endpoints. The ECO stage had estimated -0.79 ns before it routed the block again (runs/r25.rst).

[23] func mode at tt, from scan_in[1]; 13 endpoints.

[24] 2 violations of the kit's deck (npc.2 and m1.2) and 12 router markers, after 11 detailed-route passes of the ECO stage that left 12 violations; 244 antenna nets.

[25] After synthesis.

[26] func mode at ss, the predictor's stream select from u_predictor.visit to selected_start; 8 endpoints. -0.98 ns after the first ECO round.

[27] func mode at tt, a scan path into cw_data[45], whose clock pin has 271 ps of slew; every corner met after the first ECO round.

[28] 32 violations of the kit's deck (m1.2, m2.2, m3.2) and 89 router markers after the second ECO round's detailed route, which left 88 violations; 251 antenna nets (runs/r27.rst).

[29] The global-route estimate with the kit's RC, as r27's own; with the fitted RC the probe gave -4.44 ns and 860 overflowed tracks (runs/r28.rst).

[30] Overflowed tracks on r27's placement with pairs of met4 straps at 287.36 um, against 1,038 with single straps at 54.4 um; other pitches in runs/r29.rst.

[31] func mode at ss, the predictor's stream select from u_predictor.visit to selected_start; 10 endpoints. -0.39 ns after the first ECO round.

[32] func mode at ff; met at every corner in both modes.

[33] 36 violations of the kit's deck (28 m1.2, 8 m2.2) and 107 router markers after the second ECO round's detailed route, which left 118 violations; the route stage left none; 199 antenna nets (runs/r30.rst).

[34] func mode at ss, the predictor's stream select; 3 endpoints.

[35] func mode at ff, scan paths into bus_addr[2], whose clock a third ECO buffer level delayed.

[36] No deck violation, no router violation after 16 iterations and no LVS short; 122 antenna nets (runs/r31.rst).

[37] One track over in each of two routing cells at the top edge of u_pay3's read port (runs/r33/congestion.txt).

[38] func mode at ff; met at every corner in both modes.

[39] No deck violation, no router marker and no LVS short; 52 antenna nets; 27 pins over the slew limit and 3 over their capacitance limit at ss (runs/r34.rst).

[40] No deck violation, no router marker, no LVS short and no slew or capacitance miss; 39 antenna nets (runs/r35.rst).

[41] No deck violation, no router marker, no LVS short and no slew or capacitance miss; 43 antenna nets (runs/r36.rst).

[42] No deck violation, no router marker, no LVS short and no slew, capacitance or fanout miss at any corner; 39 antenna nets (runs/r38.rst).

[43] Two variants on r36's final database; the first routed with 14,122 violations left and 5 antenna nets, the second stopped on pin access (runs/r39.rst). Nothing was signed off.

[44] A fourth ECO round on r36's final database with 11,883 diodes; no router violation and 78 antenna nets after its route, not signed off (runs/r40.rst).

[45] No deck violation; 2 antenna nets and 1 met1 short (routing and LVS) after the round; sign-off's grid and ir checks failed on the global-connect rules that the database read from DEF lost (runs/r41.rst).

[46] Three rounds of the antenna stage of b5c4b18 on a copy of r38's ECO database took its 39 antenna nets to 5, 1 and 1 with no router violation; the third round again with the met1 guides lifted (aa6b89f) left none. Not signed off (runs/r42.rst).

[47] No antenna net; 8 spacing violations (router and deck, m3.2 and m1.2) between nets of the first antenna round and patches of held nets that the round did not see; LVS clean (runs/r43.rst).

[48] No antenna net, no router marker, no deck violation and no LVS short; the antenna check failed only on its pending row, which f504caf removed (runs/r45.rst).

[49] A clean clone of aa6b89f into an empty build folder, updated to 13a7b88, fb7ee0c and f504caf while the flow ran, each time before the first stage that reads the changed files; no update changed the Makefile or a setting (runs/r44.rst).

[50] SIGNOFF PASS: no antenna net, no router marker, no deck violation, no LVS short and no slew, capacitance or fanout miss at any corner (runs/r44.rst).

[51] SIGNOFF PASS with r44's verdicts, notes and figures; every database is r44's to the byte, and the GDS differs only in its header dates (runs/r47.rst).

[52] A clean clone of 16ccef8 whose build folder held r44's kit and its stages up to the clock tree, which r47 rebuilt to the byte and which 16ccef8 does not change; run on 7 threads (runs/r48.rst).

[53] SIGNOFF PASS: no antenna net, no router marker, no deck violation, no LVS short and no slew, capacitance or fanout miss at any corner; the first global route without overflow (runs/r48.rst).

[54] r49b of runs/r49.rst: the read-out back-pressure change from an empty build folder to the global route on 5 threads, with the global route stage's estimates after its repairs. Beside it, r49a ran f06f0a8 (r48's RTL with the RC fitted on r48's route and the derived stage margins) on 6 threads, to -0.037 ns and 112,723 cells at the global route.

[55] SIGNOFF FAIL on one deck DRC marker (npc.2, an and2_0 abutting an o21ai_1); no router marker, no LVS short, no antenna net; the first whole run of the read-out back-pressure change (runs/r50.rst).

[56] r51b of runs/r51.rst: the clock gates split in the place stage and the margins derived on r50, from r51a's scan-stitched database to the global route on 7 threads, with the global route stage's estimates after its repairs.

[57] No router marker, no deck DRC marker, no LVS short and no antenna net. The verdict was SIGNOFF FAIL because nothing failed under the pending row of the deck DRC, which r50's marker had put there; the sign-off of the same database at 69aa55b, which removes the row and changes no stage input, is in runs/r52.rst.

[58] The third attempt at the stage margins (place 1.45, cts 0.85, route 0.40, routed 0.25 ns) from r52's scan-stitched database to the global route on 4 threads, with the global route stage's estimates after its repairs (runs/r53.rst).

[59] SIGNOFF PASS with no router marker, no deck DRC marker, no LVS short and no antenna net; the third attempt at the stage margins holds, and ``signoff run --release`` passes at ad6ce46, release 1.1 (runs/r54.rst, runs/release-1.1.rst).

[60] SIGNOFF PASS with no router marker and no deck DRC marker, on the RTL of the first repairs of the CIS numbering and the BIS claim rule; every SRAM address and mask pin is within 0.5 ns (worst 0.469 ns at ss). The RTL is superseded by later repairs (runs/r55.rst).

[61] The RTL of the repairs of issues 30 and 34 (reference payload and parked copies), to the clock tree at a30f53c and from the global route at fd85692, whose changes are a flow fix and the bench; stopped in the detailed route of the first ECO round. WNS and TNS are those of that round's repair on the extracted route (-0.668 ns before it) and hold the worst of the same report, cells those of the global route stage; overflow is that of the first global route (runs/r56.rst).

[62] The RTL of the repairs of issue 41 with the step of R and the queue room starting at flops; stopped in the antenna stage after two ECO rounds. WNS, TNS and hold are those of the second round's database on its own extraction, measured by the third-round probe (-0.140 ns on the extracted route before the rounds), and cells those of the global route stage (runs/r57.rst).

[63] r57's build folder copied into a clean clone of e80a4d6, whose ECO stage repairs setup by sizing and pin swaps only; the stamps kept r57's stages through the detailed route, and the run began at the ECO stage. Stopped in the first antenna round. WNS, TNS and hold are those of the second ECO round's database on its own extraction, measured outside the stage (runs/r58.rst).

[64] The RTL of issue 45 from a clean clone of 02d84bc; the first global route left 38 overflowed tracks and skipped its repairs, and the run went on from the global route at f6c8d04, which repairs at up to 100 tracks, with the clone later brought to 4a25d69 (no stage input changed). Stopped in the second ECO round's detailed route. WNS, TNS and hold are those of the first ECO round's database on its own extraction, which had four pins over the slew limit, and cells those of the global route stage (runs/r59.rst).

[65] The RTL of 02d84bc from a clean clone of 3116178, whose kit copy gives the diode cell's diode pin no gate area, so that check_antennas no longer counts each diode as gate oxide; the route stage ran at 3116178 and the rest from 432c561 (no stage input changed). Stopped in the second ECO round's detailed route for the landing time. WNS and hold are those of the first ECO round's database on its own extraction, which had 18 pins over the slew limit, and cells the instances of the global route stage's database with taps, 14,928 of them diodes; the detailed route has 230 nets over the antenna ratio (runs/r61.rst).

[66] r61's build folder copied into a clean clone of 046cf95 brought to a3b5659, whose stamps of every stage through the route equal r61's; the ECO stage kept r61's first round and ran the second and third, and the antenna stage, finish and GDS ran at 046812c, whose antenna rounds buffer SRAM and scan data inputs over the ratio. Cells are those of the final netlist without fill, decap and taps, 18,306 of them diodes; WNS and hold are sign-off's. Sign-off failed on slew at ss (an SRAM input net with 121 diodes) and on the stale pending row of the antenna check, which found no net over the ratio (runs/r62.rst).

[67] The deck DRC of r62's sign-off had not ended when the run was stopped for the session's landing time; LVS passed.

[68] r62's build folder without its antenna and finish results copied into a clean clone of c381eab, whose stamps of every stage through the ECO stage equal r62's; the antenna stage, finish and GDS ran with the flow/antenna.tcl of 46ae764, whose first round buffers every SRAM input that carries diodes and removes those diodes. Cells are those of the final netlist without fill, decap and taps, 14,862 of them diodes; WNS and hold are sign-off's. Both sign-off runs failed the mutant check only, the first also on the stale pending row of the electrical check (runs/r63.rst).
