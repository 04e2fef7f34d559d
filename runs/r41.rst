r41 An antenna round with every other net held as a special net (probe)
========================================================================

r37 and r39 showed that the detailed router, given a database whose other nets keep their wires, stops on pin access or does not converge, and r40 that diodes given ahead of a whole-block route do not hold. This probe kept every other net's wire out of the router's reach: the nets that it must not touch became special nets, whose shapes the router treats as fixed, as power straps are. It ran on r36's final ECO database (43 nets over the antenna ratio), in r36's working copy with 8 threads. Its scripts are in runs/r41/; the flow does not call them.

1 Steps
-------

- Session A (ant_special_a.tcl) read the ECO database, locked every placed cell, and placed diodes by the routed wires in free sites with the ECO stage's repair (ratio margin 30%): 113 nets, 211 diodes. The repair removed those nets' wires itself. An incremental global route gave them guides. Each of the other 103,150 routed nets then got its wire copied into special shapes (1,781,769 shapes, in 15 s), lost its guides and was marked special. The session wrote the database as DEF, with the guides and the list of held nets.
- Session B (ant_special_b.tcl) read that DEF and the guides and ran the detailed router, which routed only the regular nets: 1,775 violations after the first pass, 26 after the fourth, and 1 from the eighth iteration on. It wrote the result as DEF. In this session the router drops the regular wires of the special nets, so their wiring is taken from session A's DEF.
- def_splice.py built the round's DEF from session A's DEF: the held nets left SPECIALNETS, keeping their regular wiring in NETS, and the 317 nets routed in session B (the 113 nets and 204 nets with no wire) replaced their entries.
- Session C (ant_special_c.tcl) read the spliced DEF: 99,354 of 99,558 signal nets have a wire, as in the ECO database, and 2 nets were over the antenna ratio (43 before), both among the 113 that got diodes (``_039934_`` at fanout_buffer_585/A and ``u_desc.p0_wdata_q[26]``, side-area ratios 609 and 1,180 of 400).

The router's one violation left is a met1 short between ``net5306``, routed in session B, and ``_030015_``, a held net.

Two ways to the same end failed first. Done in the .odb session, with the held nets special, the route converged to the same single violation but the router stopped in its writer (SIGSEGV in dbITerm::setAccessPoint), also after the pin-access catalog of the masters and instances had been cleared; before clearing, special nets that kept their guides gave DRT-0218 errors. From DEF, the writer does not stop.

2 Sign-off
----------

The round's database went through the finish stage and the GDS stream of f2c58fa and a whole ``signoff run`` into its own folder, in the working copy, whose signoff/pending still held the electrical row. The verdict was SIGNOFF FAIL with 23 checks passed; failed: grid, routing, ir, lvs, electrical and record; open: antenna.

- antenna: open with 2 nets, the two that session C found (``_039934_`` at fanout_buffer_588/A, ratio 609 of 400 on met2; ``u_desc.p0_wdata_q[26]`` at an SCD pin, 1,180 of 400 on met1).
- routing: failed on the one met1 short between ``_030015_`` and ``net5306`` at (274.39, 996.71) um.
- grid: failed, with 1,038,100 supply pins on no net (FILLER_0_0/VGND and the rest): the global-connect rules live in the .odb and not in DEF, so the finish stage's global_connect after the fill found none in the database read from DEF.
- electrical: passed every item of its own and failed only on the pending row.
- lvs: failed on the same short only (net5306 at ANTENNA_8948/DIODE with _030015_ at _096911_/Y); the other 10 items passed.
- ir: stopped with an error, since the current of 206,199 cells (FILLER_0_0 and the rest) whose supply pins are on no net cannot be counted (the grid failure's cause).
- record: compared with the working copy's runs/signoff.csv of r30 and failed on four figures that moved since (setup +0.067 ns against -0.453 ns, among them); the comparison says nothing about this round.
- drc: passed (no deck violation), as did rtl, slack (setup +0.067 ns at ss), clocks, placement, power, parasitics and every other check.

The router's short and the lost global-connect rules are faults of the probe's method, not of the design.

3 What it shows
---------------

Routing only the diodes' nets with every other net fixed takes the antenna count from 43 to 2 in under 10 minutes on 8 threads (session A about 1.5 minutes, session B 5, the splice and session C under 1), where a whole-block route makes about 40 new breaks. Before it can be a stage of the flow, three things are open: a second round must start from a database read from DEF, which has no guides for the incremental global route; the router can leave a violation against a held net, which only a round that may move that net can clear; and the round's database comes from DEF, so that whatever the database holds beyond DEF is lost for the stages after it, such as the global-connect rules that the grid check needs.
