r57 Whole run of the repairs of issue 41
========================================

r57 is ``make signoff SIGNOFF_FLAGS=--record`` of d4daf2b from a clean clone into an empty build folder at the pinned 8 threads. d4daf2b carries the repairs of issue 41 (a copy of R keeps the acknowledged flag, a move without room selects no record) and the two timing changes of fcf571e, which start the step of R and the frame queue's room at flops. The commits after d4daf2b up to a94f079 change tests, the models and the specification only. The flow ran from 16:25 to 19:44 on 2026-12-31, through the second ECO round and into the antenna stage, and was stopped there, because both ECO rounds left setup worse on their own extraction than the round had found it. Run r58 (runs/r58.rst) restarts the same build at the ECO stage with the repair that followed from it.

1 Stage figures
---------------

The stages up to the detailed route are compared with run r56, the RTL before issue 41, in the following table.

=================================  ===========================  ===========================
Figure                             r57 (d4daf2b)                r56 (a30f53c, fd85692)
=================================  ===========================  ===========================
Synthesis cells (Yosys count)      112,360                      112,218 (d3db794, this machine)
Utilization at the floorplan       50.2%                        50.2%
Place, worst setup slack           +0.44 ns after repair        -0.17 ns after repair
Clock tree, worst setup slack      +0.33 ns after repair        -0.40 ns after repair
Global route, overflow             none                         1 track (met3)
Global route, before and after     -0.489 ns, -0.119 ns         -1.549 ns, -0.793 ns
repair                             (TNS -0.9 ns, 17 endpoints)  (TNS -247.8 ns, 626)
Detailed route                     no router marker, 146 nets   no router marker, 159 nets
                                   over the antenna ratio       over the antenna ratio
Extracted route before the ECO     -0.140 ns, TNS -0.2 ns       -0.668 ns, TNS -115.6 ns
=================================  ===========================  ===========================

The 17 endpoints that missed setup after the global route stage's repairs are all in the aligner's write stage (u_aligner.write_record 15, write_enter_hit and write_held one each, worst -0.119 ns). None is on u_header.flow_frame, which held 418 of r56's 626.

2 ECO rounds
------------

Each round's repair estimates the nets that it changes with no wire, and the next round measures them on the extraction. The rounds went as follows (runs/r57/stage_log_excerpts.txt).

=====  ============================  ==================  =====================
Round  Extracted before its repair   Its own estimate    Instances new,
                                     after the repair    resized or moved
=====  ============================  ==================  =====================
1      -0.140 ns, TNS -0.2 ns        +0.259 ns           818
2      -1.090 ns, TNS -57.7 ns       -0.045 ns           417
3      -0.849 ns, TNS -38.1 ns       -0.102 ns           203
=====  ============================  ==================  =====================

Round 3 is a probe outside the flow: the stage's own commands for a third round (flow/extract.tcl at both corners, then flow/eco.tcl with ECO_INPUT=eco_2), run on a copy of r57's build folder in a clone of the same commit. It was stopped in its detailed route, since its repair left the estimate at -0.102 ns with most of the second round's TNS standing, and so was r57 itself, in its second antenna round.

The worst path on the first round's extraction runs from ``u_aligner.move_select[4]`` to ``u_aligner.write_enter_hit[0]``, and that on the second round's from ``u_aligner.move_select[2]`` to ``u_aligner.write_record[69]`` (runs/r57/paths_eco.txt, written by runs/r57/probe_eco.tcl and probe_eco2.tcl). In both the select register, an sdfrbp, drives its own loads over a long wire ahead of its driver buffer, 1.50 to 1.74 ns at ss for its output alone. On route.odb the output of ``u_aligner.move_select[4]`` has one load and no wire, and on the first round's database it has four loads and 0.086 pF of wire (runs/r57/net_move_select.txt, runs/r57/probe_net.tcl). The second round's path also holds a chain of four buf_6 rebuffers that add about 0.8 ns. The first round's setup repair resized 18 cells, swapped pins on 13 and cloned 8, and which of the round's moves put the loads on the register output was not traced.

The ECO stage now repairs setup by sizing and pin swaps only (e80a4d6), so that the nets that a round changes keep their extracted wire.

3 What was not run
------------------

The antenna stage was stopped in its second round, and the finish, the sign-off, the project's checks after the GDS, ``make slack-shift``, ``make rc-check`` and the SRAM pin slew check were not reached on r57. Its stages through the detailed route are those of r58, which copied the build folder.
