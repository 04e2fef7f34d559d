r63 SRAM inputs buffered in the antenna stage
=============================================

r63 lays out the RTL of main (02d84bc's RTL) from r62's last ECO database. It copied r62's build folder, without the antenna and finish results, into a clean clone of c381eab. The stamps of every stage through the ECO stage equal r62's, so make went on at the antenna stage, which ran at 46ae764's flow/antenna.tcl, followed by the finish and GDS, at the pinned 8 threads.

1 Cause and repair
------------------

On r62's final layout, 101 SRAM inputs carried 2,644 diodes that the repairs of the global route, the ECO rounds and the antenna rounds had added. No number of diodes protects the 0.06 um2 gate of an SRAM input in the kit copy, and their load slowed the pins. u_tbl_group's ``din0[21]`` carried 121 diodes and reached 2.009 ns at ss against the 1.5 ns limit, and ``u_pay0.u_macro/addr0[4]`` reached 0.574 ns against the project's 0.5 ns (runs/r62.rst, sections 4 and 5).

The first antenna round now also buffers every SRAM input whose net carries a diode (``ANTENNA_BUFFER_DIODES``, 1). The buf_8 stands just outside the macro's halo, as for an SRAM input over the ratio, and the net that then ends on the buffer's input loses its diodes. The round's repair places diodes again where that net needs them against the buffer's 0.7425 um2 of gate.

Two faults of the repair showed on the way, and both are worked around in flow/antenna.tcl:

* Diodes destroyed before the repair stopped it with a segfault in its diode placement. They are now disconnected before the repair and destroyed after the global route.
* The repair names its diodes ``ANTENNA_`` and a number that starts above the count of diodes in the block. Once the first round had removed diodes, the second round's repair took a name still in use and stopped with the same segfault. Each round now gives the diodes of earlier repairs a name of its own (``antenna_N_kept_diode_``), and probe p63 ran the second round on the first round's database with it.

2 The antenna stage
-------------------

The rounds are given in the following table (logs and reports of build/linnet_isf). The stage ran from 17:25 to 18:14.

================  =================================================================
Round             r63
================  =================================================================
1                 91 nets over the ratio in the ECO database; 124 SRAM inputs with
                  diodes and 5 scan inputs buffered, 3,516 diodes removed, 417
                  diodes placed (19 of them by cell inputs); 55 router markers in
                  the first pass, 24 held nets released, none in the second; 11
                  nets left
2                 89 diodes on 28 nets (3 by cell inputs); no marker; 1 net left,
                  the scan input of ``prdata[21]``
3                 that scan input buffered; no marker; no net over the ratio
================  =================================================================

The final netlist has 139,558 cells without fill, decap and taps (r62: 142,893), of them 14,862 diodes (r62: 18,306) and 2,987 buf_8. No SRAM input of the 448 other than the clocks carries a diode (r62: 101 with 2,644).

3 Sign-off
----------

``signoff run signoff/linnet_isf.toml --out build/signoff/full --record`` ran from 18:15 on the final database, with the project's own checks started beside it at 18:18. The relevant lines follow (build/signoff/full, and runs/r63/excerpts.txt for both runs).

::

    FAIL  electrical   19 of 20 items passed, 1297 s
            fail pending/*: nothing fails under the pending row linnet_isf:electrical: remove the row
    PASS  slack        42 of 42 items passed, 1325 s
    PASS  antenna      1 of 1 items passed, 1442 s
    PASS  corners      12 of 12 items passed, 1490 s
    FAIL  mutants      1 of 2 items passed, 1940 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  routing      6 of 6 items passed, 2385 s
    PASS  rtl          7 of 7 items passed, 2390 s

The electrical check passed every item, slew at ss included, and failed only on its pending row, which this run's commit removes with the row macro_pin_slew. Timing met at every corner and mode, as on r62: setup +0.135 ns at ss in func mode, and hold +0.051 ns at ff, +0.102 ns at tt and +0.265 ns at ss. The antenna check found no net over the ratio. The mutant check kept mutant 2, as in every run of the day while other runs loaded the machine (section 5).

The deck DRC found no marker and LVS passed. The run ended at 20:00 with SIGNOFF FAIL, 27 checks passed, and failed on the mutant check and on the electrical check's stale pending row::

    PASS  lvs          11 of 11 items passed, 3160 s
    PASS  drc          3 of 3 items passed, 6330 s
    SIGNOFF FAIL linnet_isf (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record

4 Own checks
------------

The project's checks ran on r63's final layout. Their results are given in the following table (logs in build/linnet_isf/logs and reports).

=========================  =====================================================================
Check                      Result
=========================  =====================================================================
check-antenna-gds          0 ratios over the limit at all six metal steps (2,157 s at 4 threads)
check-macro-slew           pass: worst 0.454 ns at ss at ``u_pay1.u_macro/addr1[5]`` in func and
                           shift mode, 0.299 ns at tt, 0.211 ns at ff, against 0.5 ns; the views'
                           0.04 ns limit failed as it must
rc-check                   pass: 6.4% at the median and 14.0% at the 90th percentile over 24,385
                           nets over 50 um (met3, the highest, 7.6% and 15.4%); the scaled SPEF
                           failed as it must
slack-shift                fail at the detailed-route stage: 0.467 ns needed against
                           0.25 ns, five endpoints over (``csa_req_event[13]`` 0.467,
                           ``[12]`` 0.429, ``[15]`` 0.405, ``[14]`` 0.329,
                           ``u_ccm.round_result[113]`` 0.275 ns), which keep 0.58 to 0.93 ns
                           at sign-off; place 0.951 of 1.45, cts 0.692 of 0.85 and route
                           0.037 of 0.40 ns met; the raised stage dump failed as it must
scan-shift                 pass on the final netlist (1,452 s of shift)
check-reset-x              pass; the damaged netlist failed as it must
check-floorplan            pass on final.odb
check-stall                all ten cases pass
=========================  =====================================================================

5 Mutants
---------

The sign-off's mutant check needs 26 of 30 over all modules. Its default draw keeps five survivors on the current RTL (2, 3, 10, 11 and 19, specification section 13.5), and meets the bar only when its rule on a RAM's idle pins sets mutant 2 aside. That analysis is a proof under a CPU-time limit (build/signoff/full/mutants/proofs), which ran out in every run of the day while layout runs loaded the machine.

A checker of the round-robin order of channel requests was written for mutant 3. Bound into the top-level testbench, it caught the mutant in 9 of 12 bench runs on a copy of the RTL, but the sign-off's design check refuses a testbench that reaches inside the design (``bench/inside``), and the mutant check simulates a flat netlist in which ``isf_predictor`` has no instance. The checker therefore runs in the predictor unit test, where it fails on mutant 3 at 12 and 24 streams and passes on the RTL, and the sign-off's figure does not move.

Mutant 2 changes no output of the block, and ``make check-mutant-proof`` now shows it by module with Yosys's equivalence passes. The mutant copy of the ingest gives the RTL's outputs when head_valid masks the head registers (4,374 equivalence cells, all proven), and the header gives equal outputs while its head inputs are free with head_valid low, the stream table's port-1 address aside while that port is disabled (7,856 cells, all proven). A copy that loads the head registers only off beat 0 leaves 50 cells unproven and fails, as it must. The proof runs in CI, and signoff/pending carries the mutant bar as linnet_isf:mutants:all with a reason that starts with ``tool:``. With the row, the check is open while mutant 2 is kept, and fails on the row whenever the analysis finishes.

6 Second sign-off run
---------------------

A second ``signoff run signoff/linnet_isf.toml --out build/signoff/full2 --record`` started at 19:00 with signoff/pending empty, after the electrical and SRAM slew rows had left it and before the mutant row of section 5 was added. It passed 28 checks, the deck DRC (no marker), LVS, electrical, antenna, slack and corners among them, and failed only the mutant check (25 of 30, mutant 2 kept)::

    FAIL  mutants      1 of 2 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 6525 s
    SIGNOFF FAIL linnet_isf (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Power is 192.35 mW and cell area 1,325,710 um2 in its figures. Its record of figures is runs/r63/signoff.csv, since runs/signoff.csv stays that of r54, the last layout that signed off. No sign-off run has read the current signoff/pending, so r63 has no verdict under it. With the mutant row, the mutant check of such a run would be open while mutant 2 is kept, and the verdict then SIGNOFF OPEN, not SIGNOFF PASS.

7 What was not run
------------------

The cause of the slack shift at the detailed-route stage was not traced, and ``make views`` did not run on r63. The ECO rounds are r62's, so their figures are those of runs/r62.rst, section 3.

