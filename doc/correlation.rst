Linnet-ISF RC correlation and stage margins
===========================================

1 Method
--------

1.1 Extraction and per-layer capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-layer RC of flow/rc_layers.tcl is fitted to OpenRCX extraction of the detailed route (route.odb) and judged against that of the final route (final.odb, after the ECO and antenna stages), both with the sky130A max rules (``KIT_RC_RULES``). ``make rc-check`` extracts with one resistor for every wire segment (``-max_res 0``), so that each segment lies on exactly one layer, while the net totals stay those of the default extraction. For each routed signal net, scripts/rc_fit.py reads from the database the routed length on each layer, the number of cuts on each via layer, the half-perimeter wire length (HPWL) of its pins, and the bounding box of its pins and wires.

The extracted capacitance of a net is divided among its layers. OpenRCX puts half of a segment's ground capacitance on each of its two nodes, so the ground capacitance is recovered by peeling the RC tree from its leaves inward. Coupling capacitance sits on the node a segment leads to and is given to that segment's layer. Capacitance that ends on no layer (vias, loops) is reported as a share of the total, and it was below 0.01% on both routes of r27 (RTL 29afd09, flow 2972260).

The estimate of a net or a layer piece is its routed length times the file's capacitance per micron. Every routed length is used, so a comparison judges the capacitance per micron and not the length that a stage predicts. The error is the absolute difference between estimate and extraction, relative to extraction.

1.2 Nets in the fit and in the check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets are sorted by the rules of the following table, in the order given. A net that meets one rule is counted there and not under a later one.

=========================  ==========================================================  ==============  ======================
Rule                       Condition                                                   In the fit      In ``make rc-check``
=========================  ==========================================================  ==============  ======================
Length floor               Routed length 50 um or less                                 left out        left out
Detour                     Routed length over 1.25 x HPWL                              reported apart  judged, also shown apart
On a macro                 Bounding box of pins and wires overlaps an SRAM macro       reported apart  judged, also shown apart
                           outline
Not extracted              Net missing from the SPEF                                   counted         check fails
Used                       Every other routed signal net                               fitted, judged  judged
=========================  ==========================================================  ==============  ======================

The check thus judges every routed signal net over 50 um, as requirements item 7 states, and prints the detours and the nets over a macro in rows of their own, which are shown against the bars but carry no verdict of their own. A detour over a macro is shown in both.

Below 50 um the pin capacitance and the vias are a large share of a net, and no value per micron describes them. A layer row takes every used net's piece over 50 um on that layer, and a layer with fewer than 30 such pieces fails its row.

Detours and nets on a macro are kept out of the fit because the per-layer values serve the estimates of the placement and global-route stages. On a detoured net those stages err mainly in the length, which they take from Steiner trees or from the guides, and a value per micron cannot correct that. Section 3 shows that detours fit as well as the used nets once their routed length is known. Nets over a macro extract less capacitance per micron than nets in the streets, and they would pull the street values low.

1.3 Fit and bars
~~~~~~~~~~~~~~~~

``make rc-fit`` fits each layer's capacitance alone on its own pieces. Starting from the median ratio of extraction to length, it tries values within 30% in steps of 0.1% and keeps the one with the smallest larger of median/10% and 90th percentile/20%. Resistance is fitted by least squares on net totals, with every cut at the kit's via resistance. met5 carries no signal and keeps the kit's values.

The bars are 10% at the median and 20% at the 90th percentile, on every layer row and on the net totals. They apply to capacitance. Resistance is reported for whole nets without a bar, because OpenRCX folds each via into the wire segments beside it, so a layer's own resistance cannot be separated. On the r27 route the layer values times length fell 11% (met2) to 18% (met3) short of the extracted resistance of the segments at the median, while net totals matched to 0.4%.

``make rc-check`` then checks a copy of the SPEF with every capacitance raised by 1.5 times, and that check must fail.

2 Committed fit
---------------

flow/rc_layers.tcl now holds the fit on the detailed route of r48 (16ccef8), the first route after a global route without overflow, written by ``make rc-fit`` from r48's route.odb. Its values and errors are given at the end of this section, and the final run judges it. The fit that it replaced was made on the route of r15 (flow 3718c33) and judged on two routes of r27 (RTL 29afd09, flow 2972260). ``make rc-check`` judged the detailed route (route.odb), with 50 router violations and 1,975 nets over the antenna ratio after a global route that left 1,038 overflowed tracks. ``rc_fit.py check`` with the same arguments judged the finished database (final.odb) after the first of the ECO stage's two rounds, whose wires the ECO stage removed from every net and routed again. The nets of each route are counted in the following table.

============================  ==============  ==============  ==============
Nets                          r15 route       r27 route       r27 ECO 1
============================  ==============  ==============  ==============
Routed signal nets            not recorded    108,247         108,301
50 um or less                 not recorded    74,254          74,254
Detours                       not recorded    8,315           7,953
On a macro                    not recorded    981             1,022
Not in the SPEF               not recorded    0               0
Used                          27,668          24,697          25,072
============================  ==============  ==============  ==============

The committed values and their capacitance error on each route are given in the following table, as pieces and error (median, 90th percentile). The r15 figures are those of runs/r15/correlation.txt. Every row passes on both routes of r27.

======  =======  ========  ====================  ====================  ====================
Layer   C        R         r15 route             r27 route             r27 ECO 1
        (fF/um)  (ohm/um)
======  =======  ========  ====================  ====================  ====================
met1    0.1948   1.6929    10,953  6.8%, 14.6%   9,354   5.7%, 15.3%   9,953   6.3%, 15.1%
met2    0.1879   1.6899    8,819   6.5%, 14.7%   7,917   5.4%, 16.4%   8,491   6.5%, 16.3%
met3    0.2545   0.2394    11,478  7.0%, 13.9%   9,680   6.3%, 16.7%   9,747   6.7%, 19.4%
met4    0.2080   0.2364    3,670   5.8%, 11.6%   3,303   5.0%, 12.7%   3,033   5.5%, 15.0%
Nets    .        .         27,668  6.3%, 13.9%   24,697  5.4%, 15.0%   25,072  6.0%, 15.7%
======  =======  ========  ====================  ====================  ====================

met3 on the final route is the row nearest a bar, at 19.4% against 20%.

``make rc-check`` judged the detailed route of r30 (0572997, a clean checkout), which left no router violation after a global route with 415 overflowed tracks and whose stages used the committed file. Of its 108,550 routed signal nets, 75,842 are of 50 um or less, 8,110 detour and 709 lie over a macro, and 23,889 are used. Its results are given in the following table.

======  =======  ================  ==========  ==========  ======
Layer   Pieces   Median            90th        Bar         Result
======  =======  ================  ==========  ==========  ======
met1    7,625    5.6%              15.9%       10%, 20%    PASS
met2    7,437    5.3%              15.8%       10%, 20%    PASS
met3    10,029   6.3%              17.1%       10%, 20%    PASS
met4    3,156    6.1%              15.4%       10%, 20%    PASS
Nets    23,889   5.4%              15.3%       10%, 20%    PASS
======  =======  ================  ==========  ==========  ======

The net resistance was within 0.4% at the median and 1.0% at the 90th percentile, and the case with every capacitance raised by 1.5 times failed, as it must.

``make rc-check`` on the detailed route of r34 (e12bdd0, a clean checkout), whose flow removes the synthesis buffers and buffers long nets at their driver, failed. Of its 99,311 routed signal nets, 79,718 are of 50 um or less, 6,269 detour and 374 lie over a macro, and 12,950 are used. The committed file and a fit on this route (``make rc-fit`` in the run's clone, not committed) are compared in the following table.

======  =======  ======================  =======  ========  ===============
Layer   Pieces   Committed error         Refit C  Refit R   Refit error
                 (median, 90th)          (fF/um)  (ohm/um)  (median, 90th)
======  =======  ======================  =======  ========  ===============
met1    3,831    6.9%, 19.1%             0.1803   1.6976    5.5%, 14.1%
met2    3,743    7.4%, 22.5% (fails)     0.1731   1.6893    5.8%, 14.7%
met3    5,985    9.7%, 27.7% (fails)     0.2268   0.2365    6.5%, 15.7%
met4    1,771    8.1%, 19.3%             0.1917   0.2350    5.6%, 12.3%
Nets    12,950   7.6%, 21.3% (fails)     .        .         5.9%, 14.1%
======  =======  ======================  =======  ========  ===============

The refit lowers every capacitance by 7.4% (met1) to 10.9% (met3) and changes the resistances by 1.2% or less, so the committed file now overestimates the wire capacitance of the stages. It is not replaced yet: r34 and probe r35, on which the next whole run builds, used it, and a new file changes the estimate of every stage, which only a whole run can judge. The case with every capacitance raised by 1.5 times failed, as it must.

``make rc-check`` on the detailed route of r38 (f2c58fa, a clean checkout, which repairs at global route) failed the same way: 13,071 nets used of 99,706, 7.4% at the median and 21.3% at the 90th percentile over all nets, met1 6.9% and 18.6%, met2 7.0% and 21.7% (fails), met3 9.9% and 28.1% (fails), met4 8.9% and 19.3%; the net resistance was within 0.5% at the median and 1.1% at the 90th percentile, and the case with every capacitance raised by 1.5 times failed, as it must. No refit was made on r38's route.

The commands of ``make rc-check`` and ``make rc-fit`` on the detailed route of r48 (16ccef8, the first route after a global route without overflow; the fit written to a work folder only) gave the following. The committed file: 13,081 nets used of 99,648, 7.2% at the median and 20.9% at the 90th percentile over all nets, met1 6.8% and 18.6%, met2 6.6% and 20.8% (fails), met3 9.6% and 27.7% (fails), met4 7.9% and 19.5%; the case with every capacitance raised by 1.5 times failed, as it must. The refit: 5.9% and 13.9% over all nets, with 0.1825, 0.1746, 0.2260 and 0.1896 fF/um on met1 to met4 (the committed file: 0.1948, 0.1879, 0.2545, 0.2080), every layer within both bars. It was written again with ``make rc-fit``'s command on r48's route.odb into flow/rc_layers.tcl, with the same values, and the stages use it from the commit that follows r48's records. It is given in the following table, with its pieces and errors on r48's route.

======  =======  ========  =======  ================  ==========
Layer   C        R         Pieces   Median            90th
        (fF/um)  (ohm/um)
======  =======  ========  =======  ================  ==========
met1    0.1825   1.6985    3,923    5.6%              14.2%
met2    0.1746   1.6885    4,034    5.5%              14.2%
met3    0.2260   0.2370    5,932    6.9%              15.9%
met4    0.1896   0.2357    1,614    5.7%              12.5%
Nets    .        .         13,081   5.9%              13.9%
======  =======  ========  =======  ================  ==========

``make rc-check`` on the detailed route of r50 (4809352, a clean checkout, the first whole run whose stages used the fit on r48's route) passed. Of its 102,131 routed signal nets, 82,530 are of 50 um or less, 6,233 detour and 490 lie over a macro, and 12,878 are used. Its results are given in the following table.

======  =======  ================  ==========  ==========  ======
Layer   Pieces   Median            90th        Bar         Result
======  =======  ================  ==========  ==========  ======
met1    3,823    5.4%              13.7%       10%, 20%    PASS
met2    3,901    5.6%              14.5%       10%, 20%    PASS
met3    5,844    6.4%              15.1%       10%, 20%    PASS
met4    1,504    5.5%              12.9%       10%, 20%    PASS
Nets    12,878   5.7%              13.7%       10%, 20%    PASS
======  =======  ================  ==========  ==========  ======

The net resistance was within 0.4% at the median and 1.0% at the 90th percentile.

The net resistance of the committed file is within 0.4% at the median and 1.0% at the 90th percentile on both routes of r27. With every capacitance of the r27 route raised by 1.5 times, the check failed on every row (32.2% and 38.1% over all nets, 32.0% to 32.9% at the median per layer), as it must.

The stages of r27 estimated with the kit's values (build/kit/rc.tcl, sourced by flow/load.tcl), not with the committed file. From the commit that follows r27, flow/load.tcl sources the committed file after the kit's values. The kit's values and a fit on the r27 route (RTL 29afd09, flow 2972260), written to the build folder only, are compared on the used nets of that route in the following table.

======  =======  ======================  =======  ========  ===============
Layer   Kit C    Kit error               Refit C  Refit R   Refit error
        (fF/um)  (median, 90th)          (fF/um)  (ohm/um)  (median, 90th)
======  =======  ======================  =======  ========  ===============
met1    0.2193   14.2%, 29.5% (fails)    0.1869   1.6930    6.3%, 14.4%
met2    0.1875   5.4%, 16.2%             0.1809   1.6884    6.4%, 14.2%
met3    0.2392   7.1%, 14.9%             0.2456   0.2391    6.5%, 13.9%
met4    0.1914   8.2%, 14.6%             0.2026   0.2362    5.7%, 11.4%
Nets    .        7.1%, 20.3% (fails)     .        .         5.8%, 13.2%
======  =======  ======================  =======  ========  ===============

A fit on the r27 route would lower every capacitance of the committed file by 2.6% (met4) to 4.1% (met1) and change its resistances by 0.2% or less. Because the committed file passes on both routes of r27, it is kept.

3 Detours and nets on macros
----------------------------

The nets that the fit keeps out were judged against the committed file with the same decomposition, on the extraction of the r27 route (RTL 29afd09, flow 2972260). scripts/rc_fit.py reports only the used nets, so these figures were computed with its functions outside the make targets. A net that both detours and crosses a macro is counted as a detour. The signed error is the estimate minus extraction, relative to extraction, so a positive value is an overestimate. The sets are compared in the following table.

===========================  ======  ===============  ===============  ============
Set, r27                     Nets    Routed / HPWL    C error          Median of
                                     (median, 90th)   (median, 90th)   signed error
===========================  ======  ===============  ===============  ============
Used                         24,697  1.04, 1.17       5.4%, 15.0%      +1.6%
Detours                      8,315   1.49, 2.02       4.2%, 11.5%      +0.8%
Detours also on a macro      578     1.73, 2.67       10.7%, 24.7%     +10.7%
On a macro, no detour        981     1.02, 1.17       13.8%, 34.3%     +13.8%
===========================  ======  ===============  ===============  ============

The per-layer figures are given in the following table, with the median extracted capacitance per micron of the used nets and of the nets on a macro.

======  ==============  ==============  ==============  ==================
Layer   Used            Detours         On a macro      Extracted C, used
        (median, 90th)  (median, 90th)  (median, 90th)  and on a macro
                                                        (fF/um)
======  ==============  ==============  ==============  ==================
met1    5.7%, 15.3%     4.5%, 11.3%     9.2%, 24.4%     0.1921, 0.1810
met2    5.4%, 16.4%     4.6%, 13.3%     13.8%, 37.3%    0.1863, 0.1651
met3    6.3%, 16.7%     6.2%, 17.0%     14.6%, 40.7%    0.2496, 0.2220
met4    5.0%, 12.7%     4.8%, 12.9%     10.9%, 31.8%    0.2067, 0.1876
======  ==============  ==============  ==============  ==================

Per micron of their own route, detours meet the bars. A stage that estimates such a net from its pins sees about two thirds of its wire at the median (1.49 times HPWL), and that error reaches timing through the stage margins of section 4. Wires over a macro extract 6% (met1) to 11% (met2, met3) less capacitance per micron than wires in the streets, and the committed file overestimates them by 13.8% at the median. The cause has not been traced. A likely one is that extraction sees only the macro's abstract view (pins and obstructions) beneath these wires.

4 Stage margins
---------------

4.1 Comparison
~~~~~~~~~~~~~~

Each stage writes the setup slack of every endpoint at ss, estimated with its own parasitics and the kit's per-layer RC. The dumps and the margins that the stages repair to are given in the following table.

======  ===============================================  =======================  =======
Stage   Dump written by                                  Parasitics               Margin
======  ===============================================  =======================  =======
place   flow/report.tcl on place.odb (``make report``)   Placement estimate       0.50 ns
cts     flow/cts.tcl, after its repair                   Placement estimate       0.55 ns
route   flow/route_global.tcl, after the global route    Global-route estimate    0.05 ns
routed  flow/endpoint_slacks.tcl on route.odb            OpenRCX of route.odb     0.15 ns
======  ===============================================  =======================  =======

The routed stage is the detailed route before the ECO stage, and its margin is the one that the ECO stage repairs to (``ECO_SETUP_MARGIN``). The margins were derived on r48 (section 4.10); before that they were 0.40, 0.20, 0.20 and 0.05 ns.

``make slack-shift`` extracts final.odb at ss (flow/extract.tcl), times it as sign-off does (flow/endpoint_slacks.tcl) and takes the 200 worst endpoints. It also extracts and times route.odb the same way, and compares the cts and route dumps with it on its own 200 worst endpoints (reports/slack_shift_route.txt). The shift of an endpoint is the stage's slack minus sign-off's, so a positive shift means that the stage saw more slack than sign-off. A stage passes when no shift exceeds its margin, and it fails when any of the 200 endpoints is missing from its dump. The needed margin is the largest shift, or zero. The stage dumps time the flow mode of the SDC, which also times the shift paths at the core period, and sign-off times the func mode.

The target then raises the worst endpoint of a copy of the sign-off dump by the route margin plus 10 ps, and that case must fail. On r27 (RTL 29afd09, flow 2972260) it raised ``u_predictor.selected_start[0]$_DFF_P_/D`` by 0.210 ns and failed with that one endpoint over the margin, as it must. The target stops at the first failing comparison, so on r27 the case was run by hand with the target's own commands.

4.2 Shift to sign-off
~~~~~~~~~~~~~~~~~~~~~

The finished database of r27 after the first ECO round (RTL 29afd09, flow 2972260), timed with the project's own extraction, gave a worst slack of -0.979 ns, and +0.230 ns at the 200th endpoint. The shifts are given in the following table in ns, with the number of the 200 endpoints found in each dump.

=====  ======  =====  ======  ======  ======  =====  ======  ====  =================
Stage  Margin  Found  Min     Median  95th    Max    Needed  Over  Result
=====  ======  =====  ======  ======  ======  =====  ======  ====  =================
place  0.40    146    -0.493  0.433   1.427   1.505  1.505   78    FAIL (54 missing)
cts    0.20    200    -0.063  0.247   0.559   1.301  1.301   130   FAIL
route  0.20    200    -1.515  -0.817  -0.107  0.390  0.390   1     FAIL
=====  ======  =====  ======  ======  ======  =====  ======  ====  =================

Between the route stage and sign-off, the ECO stage of r27 repaired on the extracted route from -1.221 ns to +0.052 ns (8,551 cells new, resized or moved, 25 of them clock buffers). It then removed the wires of all 108,916 nets and routed them again, with 107 violations left. The route stage's shift to sign-off therefore holds the ECO's repair and its new route as well as the error of the global-route estimate, and its median of -0.817 ns is mostly repair. The same repair lowers the place and cts shifts. The one route endpoint over the margin, ``u_predictor.selected_start[0]$_DFF_P_/D``, had -0.589 ns in the route stage's dump, -0.796 ns on route.odb and -0.979 ns at sign-off, so it ended 0.18 ns worse after the ECO stage.

4.3 Shift before the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r27 the netlist did not change between the clock-tree stage's dump and route.odb, because global routing left overflow and skipped its repairs, and the route stage placed no diodes. The cts and route dumps and the extraction of route.odb therefore time the same netlist, and their difference is the error of the estimate alone. route.odb was extracted at ss with flow/extract.tcl (``EXTRACT_STAGE=route``) and timed as flow/endpoint_slacks.tcl times final.odb. It gave -1.221 ns, the ECO stage's own figure before repair, and -0.253 ns at the 200th endpoint. The shifts against it are given in the following table in ns, with the number of the 200 endpoints found in each dump.

=====  ======  =====  ======  ======  =====  =====  ======  ====  =================
Stage  Margin  Found  Min     Median  95th   Max    Needed  Over  Result
=====  ======  =====  ======  ======  =====  =====  ======  ====  =================
place  0.40    122    0.701   1.082   1.967  2.026  2.026   122   FAIL (78 missing)
cts    0.20    200    0.473   0.825   1.194  1.477  1.477   200   FAIL
route  0.20    200    -0.826  -0.334  0.294  0.351  0.351   23    FAIL
=====  ======  =====  ======  ======  =====  =====  ======  ====  =================

The placement estimate of the clock-tree stage is optimistic on every one of these endpoints. The global-route estimate is pessimistic at the median but optimistic by up to 0.351 ns on 23 endpoints, all in the predictor's stream select (19 bits of ``selected_start``, two of ``selected_event``, ``need_request[6]`` and ``param_flush_timeout[2]``). Their worst paths carry 12.3 mm of wire at the median against 10.7 mm for the other 177 endpoints. Their shift follows the path's wire length (correlation 0.64) and not the wire beyond the nets' HPWL (-0.31), so detours do not explain it.

4.4 Endpoints over the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 130 endpoints over the clock-tree margin at sign-off are the enables of clock-gate copies in the predictor's windows (40), ``u_header.win_cur_chan`` (35), ``u_predictor.selected_start`` (19), ``csa_req_event`` (11), ``cr_data`` (9), ``u_ccm.round_result`` (8) and eight others. Their worst paths at sign-off carry 8.7 mm of wire at the median, 1.6 mm of it beyond the HPWL of its nets, against 4.6 mm and 0.6 mm for the 70 endpoints within the margin. The wire beyond HPWL holds every detour, which the placement estimate does not see, and the shift follows it (correlation 0.36). Detoured nets carry 45% of the wire on these paths at the median and 27% on the others. Nets over a macro carry at most 44% of any path's wire among the 200, and none on 174 of them.

Up to r50 the place stage's dump held each original clock gate's enable (``u_cell/GATE``) but none of the copies (``u_cell_split<n>/GATE``), which the clock-tree stage created. From run r51 on, the place stage creates the copies before its repair (section 4.11). Copy enables are 54 of the 200 worst endpoints at sign-off and 78 before the ECO stage. When each copy is given its original gate's slack, the copies alone shift by 1.642 to 2.408 ns against sign-off. At placement the enable drives a single gate, and only the clock-tree stage spreads it over every copy across the registers.

4.5 Deriving a margin
~~~~~~~~~~~~~~~~~~~~~

A stage's setup margin is the needed figure of its comparison, the largest shift among the 200 worst endpoints, so that every path that the stage closes with its margin also closes at the reference. The reference must time the same netlist as the stage's dump, or the shift mixes the error of the estimate with later repair. For the clock-tree and route stages it is the extraction of route.odb before the ECO stage, as in section 4.3, and for the place stage the clock tree and its repair are part of the shift by design. Each margin is the larger needed figure of its comparisons plus a headroom of 0.05 ns, rounded up to a multiple of 0.05 ns. The figures count only on a run whose global route leaves no overflow (Linnet-ISF flow hand-over, section 5.2). r27 left 1,038 overflowed tracks, so the margins stay underived, and its figures would give 1.477 ns for the clock-tree stage and 0.351 ns for the route stage.

4.6 Shifts on r30
~~~~~~~~~~~~~~~~~

r30 (0572997, a clean checkout) is the first run whose stages used the committed per-layer RC. ``make slack-shift`` on it gave a worst sign-off slack of -0.453 ns and +0.351 ns at the 200th endpoint. The place stage's dump now stands in for a clock-gate copy with its original gate's endpoint (40 of the 200 worst endpoints). Global routing again left overflow (415 tracks), so its repairs were skipped, and route.odb times the netlist of the clock-tree stage. Its extraction at ss gave -1.315 ns and -0.021 ns at the 200th endpoint. The shifts against both references are given in the following table in ns.

=====  ======  ==================================  ==================================
Stage  Margin  Against sign-off: median, max,      Against route.odb: median, max,
               over the margin                     over the margin
=====  ======  ==================================  ==================================
place  0.40    +0.242, +1.850, 54                  +1.568, +2.509, 199
cts    0.20    +0.159, +0.747, 78                  +1.135, +1.894, 200
route  0.20    -0.537, +0.077, 0                   -0.333, +0.200, 0
=====  ======  ==================================  ==================================

The largest place shifts belong to the copies' enables, whose gate had +2.09 ns at placement and whose copies have +0.03 to +0.29 ns at sign-off. Without the 40 copies the place stage needs 0.834 ns against sign-off. Against route.odb the placement estimate of the clock-tree stage is optimistic on every one of the 200 endpoints, by 1.135 ns at the median, and the global-route estimate reaches its 0.20 ns margin exactly. The target's case raised ``u_predictor.selected_start[0]$_DFF_P_/D`` by 0.210 ns and failed, as it must. By the rule of section 4.5 the margins stay underived, because r30's global route left overflow. Its figures would give 1.894 ns for the clock-tree stage and 0.200 ns for the route stage.

4.7 Shifts on r34
~~~~~~~~~~~~~~~~~

``make slack-shift`` on r34 gave a worst sign-off slack of +0.059 ns and +0.458 ns at the 200th endpoint. Its global route left 2 overflowed tracks at the edge of u_pay3's read port and skipped its repairs, so route.odb again times the netlist of the clock-tree stage. The shifts against sign-off are given in the following table in ns.

=====  ======  ==================================
Stage  Margin  Against sign-off: median, max,
               over the margin
=====  ======  ==================================
place  0.40    +0.087, +0.364, 0
cts    0.20    -0.208, +0.055, 0
route  0.20    -0.829, -0.722, 0
=====  ======  ==================================

Every stage stays within its margin on all 200 endpoints. The clock-tree and route estimates are now pessimistic at the median, which agrees with the committed file's higher capacitance (section 2). The target's case raised ``u_aligner.flush_fifo_frame[5][27]$_DFFE_PP_/D`` by 0.210 ns and failed, as it must. By the rule of section 4.5 the margins stay underived, because r34's global route left 2 overflowed tracks, and the comparison with route.odb was not run.

4.8 Shifts on r38
~~~~~~~~~~~~~~~~~

``make slack-shift`` on r38 gave a worst sign-off slack of +0.152 ns and +0.501 ns at the 200th endpoint. Its global route left the same 2 overflowed tracks as r34, but the route stage now repairs at up to 20 of them, so route.odb times the repaired netlist. The shifts against sign-off are given in the following table in ns.

=====  ======  ==================================
Stage  Margin  Against sign-off: median, max,
               over the margin
=====  ======  ==================================
place  0.40    +0.007, +0.473, 4
cts    0.20    -0.281, +0.515, 5
route  0.20    -0.751, -0.615, 0
=====  ======  ==================================

The endpoints over the margin all lie in the aligner: ``u_aligner.flush_fifo_stream[0][0]``, ``[0][2]`` and ``[0][4]`` and ``u_aligner.write_close_next`` at both stages, and ``u_aligner.write_close_base`` at the clock tree. Each has +0.28 to +0.47 ns at sign-off, so none fails there; the place and clock-tree estimates of these paths are 0.41 to 0.52 ns better than sign-off, where r34's were within the margins (0.364 and 0.055 ns needed). The route estimate is pessimistic on every one of the 200 endpoints. The target's case raised ``u_aligner.flush_fifo_frame[4][33]$_DFFE_PP_/D`` by 0.210 ns and failed, as it must. By the rule of section 4.5 the margins stay underived, because r38's global route left 2 overflowed tracks. Why the aligner's flush-queue paths gained against r34 at the early stages was not traced.

4.9 Shifts on r48
~~~~~~~~~~~~~~~~~

r48 (16ccef8) is the first run whose global route left no overflow, so its figures are the first that section 4.5 counts. ``make slack-shift`` on it gave a worst sign-off slack of +0.079 ns and +0.520 ns at the 200th endpoint. The shifts against sign-off are given in the following table in ns.

=====  ======  ==================================
Stage  Margin  Against sign-off: median, max,
               over the margin
=====  ======  ==================================
place  0.40    +0.044, +0.433, 2
cts    0.20    -0.243, +0.481, 2
route  0.20    -0.667, -0.611, 0
=====  ======  ==================================

The endpoints over the margin are ``u_aligner.flush_fifo_stream[0][0]`` and ``[0][2]`` at both stages, with +0.49 and +0.50 ns at sign-off. The target's case raised ``u_aligner.flush_fifo_frame[4][38]$_DFFE_PP_/D`` by 0.210 ns and failed, as it must. The comparison of the clock-tree and route dumps with the extraction of route.odb, which section 4.5 takes as their reference, was not run on r48, so the margins are not derived; the place stage's needed figure against sign-off is 0.433 ns.

4.10 Margins derived on r48
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commands of the present ``make slack-shift`` were run on r48's databases (16ccef8), including the extraction and timing of route.odb that section 4.9 lacked. route.odb gave +0.016 ns at its worst endpoint and +0.497 ns at the 200th. The needed figures and the margins that follow from section 4.5 are given in the following table in ns.

======  ==============  ================  ========  ======  ======
Stage   Against         Against           Needed    Old     New
        sign-off        route.odb                   margin  margin
======  ==============  ================  ========  ======  ======
place   0.433           (0.444)           0.433     0.40    0.50
cts     0.481           0.492             0.492     0.20    0.55
route   0 (max -0.611)  0 (max -0.541)    0         0.20    0.05
routed  0.057           .                 0.057     0.05    0.15
======  ==============  ================  ========  ======  ======

The place stage is judged against sign-off only, and its figure against route.odb is shown in parentheses. The largest shifts of the place and cts stages belong to ``u_aligner.flush_fifo_stream[0][0]`` and ``[0][2]``, and the next ones to other flush-queue registers (place +0.321 ns at ``u_aligner.write_record[16]``, cts +0.154 ns against route.odb). The read-out back-pressure change removes the room checks from these paths, so the final run may need less, and its ``make slack-shift`` confirms or rejects these margins. The global-route estimate is pessimistic on every one of the 200 endpoints by 0.54 ns or more, so its margin keeps only the headroom. The routed stage's one endpoint over 0.05 ns lost 0.057 ns in the ECO and antenna stages.

4.11 Shifts on r50
~~~~~~~~~~~~~~~~~~

r50 (4809352, a clean checkout) is the first whole run with the margins of section 4.10 and the read-out back-pressure change, which removed the aligner's flush-queue paths from the worst endpoints. ``make slack-shift`` gave a worst sign-off slack of +0.297 ns and +0.766 ns at the 200th endpoint, and route.odb +0.318 and +0.769 ns. The needed figures are given in the following table in ns.

======  ======  =====================  =====================  =========================================
Stage   Margin  Against sign-off       Against route.odb      Largest shifts
======  ======  =====================  =====================  =========================================
place   0.50    2.081, 52 over         .                      gate-copy enables of the predictor
cts     0.55    0.681, 2 over          0.653, 2 over          ``u_regs.local_read[2]`` and ``[1]``
route   0.05    0.075, 1 over          0.014                  ``u_regs.local_read[2]``
routed  0.15    0.107                  .                      ``cw_data[7]``
======  ======  =====================  =====================  =========================================

50 of the 200 worst sign-off endpoints are enables of the clock-gate copies in the predictor's windows, with +0.48 to +0.77 ns at sign-off. The place stage reads each at its gate's own enable, as section 4.4 describes, and sees about 2.5 ns there, so its shift is that of the gate split and not of the estimate. r48's 200 worst endpoints ended at +0.520 ns and held none of them. The configuration read-back registers ``u_regs.local_read[1]`` and ``[2]`` are 0.62 to 0.65 ns optimistic at the clock tree against route.odb, and ``local_read[2]`` lost 61 ps more in the ECO and antenna stages. Margins that cover these shifts (2.1 ns at placement) would make the place stage repair every path for the cost of a split that it does not see, so the next attempt moves the clock-gate split ahead of the place stage's repair instead. The damaged case raised the worst sign-off endpoint by 0.060 ns and failed, as it must.

4.12 Margins derived on r50
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt at the margins changes two things. The place stage now creates the clock-gate copies before its repair (flow/clock_gates.tcl), so its dump holds each copy's own enable with the delay of an enable that reaches every copy of its gate. In probe r51a, with the margins of section 4.10, 34 of the 50 copy enables among r50's 200 worst sign-off endpoints exist under the same names (the split follows the placement, which the dropped and2_0 changes), and the place stage gives them +0.35 to +1.31 ns (r50: about +2.5 ns), against +0.48 to +0.77 ns at r50's sign-off. The margins are then derived again by the rule of section 4.5 from r50's shifts without the gate-copy artifact, as the following table shows in ns.

======  ==================================  ======  ======
Stage   Needed on r50                       Old     New
======  ==================================  ======  ======
place   0.856 (``u_regs.local_read[1]``)    0.50    0.95
cts     0.681 (``u_regs.local_read[2]``)    0.55    0.75
route   0.075 (``u_regs.local_read[2]``)    0.05    0.15
routed  0.107 (``cw_data[7]``)              0.15    0.20
======  ==================================  ======  ======

The place figure is the largest shift among r50's 200 worst endpoints that the place stage reads at their own name. Probe r51b ran the same commit with the new margins to the global route: +0.39 ns after placement and +0.40 ns after the clock tree (estimates), +0.072 ns after the global route's repairs with no overflow, and 115,694 cells (r51a: 115,580). The next whole run confirms or rejects these margins with ``make slack-shift``.

4.13 Shifts on r52 and the third attempt, confirmed on r54
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r52 is the first whole run with the margins of section 4.12. Its needed figures are given in ns in the following table (runs/r52.rst, section 4).

======  ======  ===============  ================  ==============================================
Stage   Margin  Against          Against           Largest shift
                sign-off         route.odb
======  ======  ===============  ================  ==============================================
place   0.95    1.129 (2 over)   .                 ``u_predictor.priming[10]``, ``need_request[10]``
cts     0.75    0.523            0.544             ``csa_req_event[2]``
route   0.15    0.174 (1 over)   0.195 (1 over)    ``csa_req_event[2]``
routed  0.20    0.173            .                 ``csa_req_event[2]``
======  ======  ===============  ================  ==============================================

The split in the place stage did what it was meant to do: no clock-gate copy is among the large shifts. The three endpoints over their margins are all reached from ``u_predictor.visit[10]``. Its clock arrives 0.55 ns after the clock of ``csa_req_event[2]``, which the ideal clocks of the place stage cannot see, and its select drives a net of 15 buffers whose global-route estimate is 0.17 ns optimistic. The two predictor flags lose 0.70 ns from placement to the clock tree and 0.61 ns more to the global route, and recover 0.18 ns on the routed database.

The largest shift of each stage moved between r50 and r52 by 0.27 ns at placement, 0.16 ns at the clock tree, 0.18 ns at the route (against route.odb) and 0.07 ns on the routed database, on netlists that differ by one dropped cell type and the place of the split. A fixed headroom of 0.05 ns therefore cannot hold from one run to the next, and deriving the margins again on r52 alone would repeat the second attempt's rule on one more sample. The third attempt takes for each stage the largest needed figure of the two runs, r50 without the copy artifact (section 4.12) and r52, and adds their difference as headroom, rounded up to a multiple of 0.05 ns, as the following table shows in ns.

======  ==================  ==================  ==========  ======  ======
Stage   Needed on r50       Needed on r52       Difference  Old     New
======  ==================  ==================  ==========  ======  ======
place   0.856               1.129               0.273       0.95    1.45
cts     0.681               0.544               0.137       0.75    0.85
route   0.075 (0.014)       0.174 (0.195)       0.181       0.15    0.40
routed  0.107               0.173               0.066       0.20    0.25
======  ==================  ==================  ==========  ======  ======

Route figures in parentheses are those against route.odb, and the route stage takes the larger of its two comparisons and their larger difference. Probe r53 ran r52's scan-stitched database, which no margin reads, through the place stage, the clock tree and the global route with these margins (runs/r53.rst). The place stage gave +0.88 ns (r52: +0.39 ns), the clock tree +0.69 ns after its repair (r52: +0.40 ns), and the global route +0.191 ns after its repairs (r52: +0.072 ns) with no overflow and 198 cells more. Run r54, the next whole run, confirmed them. Its needed figures are given in ns in the following table (runs/r54.rst, section 4).

======  ======  ===============  ================
Stage   Margin  Against          Against
                sign-off         route.odb
======  ======  ===============  ================
place   1.45    1.283            .
cts     0.85    0.481            0.522
route   0.40    0.126            0.000
routed  0.25    0.222            .
======  ======  ===============  ================

Every stage is within its margin. The place stage's figure rose by 0.15 ns from r52 and the routed one by 0.05 ns, so the headroom of the third attempt was used in part.

5 Open items
------------

The items that remain open are listed in the following table.

==========================  =========================================================================================
Item                        State
==========================  =========================================================================================
RC of the stages            Met on the routes of r50, r52 and r54 with the fit on r48's route, and on every net over
                            50 um of r54's final route (5.3%, 12.9%, every layer within both bars, section 1.2).
Clean route                 r48's global route leaves no overflow and its detailed route no violation (r38: 2 tracks).
Nets on macros              The committed file overestimates them by 13.8% at the median on r27, and the cause is not
                            traced.
met3 on the final route     19.4% at the 90th percentile on r27's first ECO round, against the bar of 20%; 17.1% on
                            r30's route.
Per-layer resistance        Not measurable, because OpenRCX folds vias into the wire segments. Net resistance is judged.
Nets kept out of the fit    rc_fit.py does not report their error, and section 3 was computed outside the make targets.
Stage margins               Met on r54 at the third attempt (place 1.283 of 1.45, cts 0.481 of 0.85, route 0.126 of
                            0.40, routed 0.222 of 0.25 ns, section 4.13), after misses on r50 and r52.
Place dump                  From r51 on the place stage creates the clock-gate copies, and its dump holds their own
                            endpoints. r50 and earlier read each copy at its gate's own enable.
SDC modes                   The stage dumps time the flow mode and sign-off the func mode.
==========================  =========================================================================================
