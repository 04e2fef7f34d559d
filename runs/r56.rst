r56 Whole run of the repaired RTL
=================================

r56 is the flow of the RTL that repairs the CIS numbering after missed payloads and parks far pre-transmitted BIS copies, in ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone into an empty build folder at the pinned 8 threads. It ran in two parts in one checkout and one build folder, and was stopped in the detailed route of its first ECO round, so it has no GDS and no sign-off.

* a30f53c, from synthesis to the clock tree (21:09 to 22:13 on 2026-12-30). The global route stage then stopped on GRT-0232 in its repair_design: the first route left one overflowed met3 track, which ROUTE_ALLOW_CONGESTION allows, but ``global_route -start_incremental`` sets the congestion policy anew and the resizer's incremental updates keep it (the flow's own fault, mended in fd85692 for the global route, ECO and antenna stages).
* The checkout was then fast-forwarded to fd85692, whose changes after a30f53c are that flow fix and bench-only commits (scenario bnmisses, specification 13.3 and 13.5), and ``make signoff SIGNOFF_FLAGS=--record`` was started again at 22:30. The stage stamps hash design.json whole, so synthesis ran again; it gave the same netlist, so every stage up to the clock tree was kept, and the global route stage ran from the clock tree's database.

1 Stage figures
---------------

=================================  ===========================  ===========================
Figure                             r56                          r54 (2fd83bc)
=================================  ===========================  ===========================
Utilization at the floorplan       50.2%                        48.0%
Place, worst setup slack           -0.17 ns after repair        +0.88 ns
                                   (repair margin 1.45 ns)
Clock tree, worst setup slack      -0.40 ns after repair        +0.69 ns
Global route, overflow             1 track (met3)               none
Global route, before and after     -1.549 ns, -0.793 ns         -0.441 ns, +0.191 ns
repair
=================================  ===========================  ===========================

=================================  ===========================  ===========================
Detailed route                     no router marker, 159 nets   no router marker
                                   over the antenna ratio
Extracted route before the ECO     -0.668 ns, TNS -115.6 ns     +0.562 ns
ECO round 1 after its repair       -0.226 ns, TNS -2.3 ns,      not recorded
                                   983 instances new, resized
                                   or moved, 36 clock buffers
=================================  ===========================  ===========================

The figures are in runs/r56/stage_log_excerpts.txt. The first ECO round's repair on the extracted route took the worst slack from -0.668 to -0.226 ns. Its detailed route of the whole block was in its third pass (31,198 violations left after its second pass) when the run was stopped at 02:10 on 2026-12-31, because the second round, the antenna rounds, the finish and the sign-off (about two hours more) did not fit in the session. Where the build folder survives, it holds route.odb, and a ``make signoff`` in the same checkout at the same flow inputs starts at the ECO stage.

2 Setup at the global route
---------------------------

After the global route stage's repairs 626 endpoints miss setup (1,005 against the stage's repair margin; TNS -247.8 ns). By register, from reports/endpoints_route.txt (all of them in runs/r56/route_global_misses.txt):

==================================  =========  ============
Register                            Endpoints  Worst slack
==================================  =========  ============
u_header.flow_frame                 418        -0.793 ns
u_aligner.write_record              80         -0.743 ns
u_aligner.pick_owner                2          -0.546 ns
u_aligner.write_event_frame         1          -0.513 ns
u_ccm.round_result                  7          -0.475 ns
u_header.s5_event_high_plus_one     2          -0.463 ns
u_predictor.param_step_within       2          -0.457 ns
u_aligner.issue_frame               11         -0.405 ns
==================================  =========  ============

3 The paths
-----------

The paths were read on the clock tree's database with placement parasitics (runs/r56/probe_path.tcl, outside the flow's stages; the reports are in runs/r56/paths_cts.txt). The flow_frame path starts at ``end_context`` and runs through about ten levels of select logic and then a chain of about ten nand2 levels and an xor2 into bit 23 of the frame of the reference payload's step (specification 7.2). The chain has the form of an increment's carry, and it starts after the select, so the increment of the synthesized netlist does not start at the stream's own flops as the RTL's comment intends. Which synthesis pass moved the select ahead of it (the merging of the array's write ports or the sharing of the twelve increments) was not traced. The write_record path starts at ``write_enter_second`` and runs through the frame queue's room (queue_used), the operation's decision and the record update of the lane, which the take of a parked copy deepened. Both are logic depth rather than wire: the nets on them are short and their cells are already sized up. The rest of the block lost about 1.1 ns against r54 at the clock tree, with 10% more cells in the fixed outline.

4 What was not run
------------------

The second ECO round, the antenna rounds, the finish, the sign-off and every check of ``make signoff`` after the GDS (scan shift, four-state reset, floorplan check, stall cases, SRAM pin slew) were not reached, nor were ``make slack-shift``, ``make rc-check``, ``make congestion`` and the layout picture. The RTL of r56 is that of main at the end of this record's session, so none of the repairs is signed off, and the row macro_pin_slew stays in signoff/pending because its check has not run on a layout of this RTL.
