Mutant draws
============

The mutant check of the sign-off draws 30 mutants from all of the RTL and 20 from its control logic. Its default draw is the one that CI and every whole run judge. ``--seed N`` draws another set, and the bars are the same: 85% of all mutants and 70% of control mutants caught. Four more draws were run on the RTL of release candidate 6de1931, which the testbench changes below leave unchanged, with ``signoff run signoff/linnet_isf.toml --only mutants --seed N``.

1 Results
---------

The results of each draw on each testbench are given in the following table. A mutant that the check proves equivalent or sets aside by its rule is not counted.

=======  ====================  ============  ============  ====================================================
Draw     Testbench             All           Control       Survivors
=======  ====================  ============  ============  ====================================================
default  6de1931 (run r52)     93% (28/30)   80% (16/20)   10, 11, 94, 101, 102, 103 (all argued)
default  8e5ba61               93% (28/30)   80% (16/20)   the same six
2        6de1931               73% (22/30)   75% (15/20)   13, the all figure fails
2        8e5ba61               93% (28/30)   95% (19/20)   7, 21, 95 (argued)
3        ae6fc43               80% (24/30)   85% (17/20)   9, the all figure fails
3        8e5ba61               90% (27/30)   90% (18/20)   1, 12, 20, 109, 111 (argued)
4        8e5ba61               80% (24/30)   75% (15/20)   11, the all figure fails
default  3fec51f               93% (28/30)   85% (17/20)   10, 11, 94, 102, 103 (argued)
2        3fec51f               93% (28/30)   95% (19/20)   7, 21, 95 (argued)
3        3fec51f               90% (27/30)   90% (18/20)   1, 12, 20, 109, 111 (argued)
4        3fec51f               87% (26/30)   90% (18/20)   0, 3, 8, 10, 101 argued, 92 open
5        3fec51f               87% (26/30)   75% (15/20)   9, not yet read (held out)
=======  ====================  ============  ============  ====================================================

2 Testbench changes
-------------------

The second draw's survivors were given stimulus first (ae6fc43), then the third draw's (8e5ba61), then the fourth draw's (3fec51f). Each draw was run once before the stimulus for it was written, so the next draw judges a testbench that was not written for it. Each new scenario is played by an existing testbench run after a fresh reset, because the bench already has the 12 runs that the sign-off allows. The scenarios and checks are listed in the following table, and the specification gives their content (section 13.3) and the arguments for the mutants that no stimulus within it can show (section 13.5, one table for each draw).

=========  =====================================  ================================================================
Scenario   Run                                    Mutants caught
=========  =====================================  ================================================================
edges      drift                                  2: 0 and 20 (window widening and correction of the coming stream)
enables    drift, swept over the visit phases     2: 104, 107 and 109 (live enable, STAT5 reset, ``now`` after a cut)
queue      bursts                                 2: 4, 22, 27 and 98 (framing context 1, frame queue entries)
flushes    errors                                 2: 25 (flush queue filled to eight entries)
reloads    backpressure of cis_bidir              3: 30 (two reloads pending together)
moves      backpressure of workload               3: 22 and 93 (move order, paired moves)
contexts   bis                                    3: 23 (framing contexts 0 to 5 with bursts 0 to 4)
rooms      cis_retx                               4: 29, 99 and 102 (a pair and a single frame entering a nearly
                                                  full frame queue); default: 101
shifts     longft                                 4: 28 and 96 (flush queue entries of distinct frames shifting)
=========  =====================================  ================================================================

The unit tests gained cases that show argued mutants: context_six and context_full of the header at 24 streams (second draw 21, third draw 109 and 111), word_edges of the APB and register block (third draw 12, fourth draw 10), discard of the predictor (fourth draw 8) and a unit test of the SRAM wrappers (fourth draw 101). Scenario rooms also catches mutant 101 of the default draw, whose argument in the specification was wrong and has been removed; the cause of its effect at the ports (frame a5 of stream 6 sent complete where the model sends it flushed with burst 0 alone) was not traced. Coverage rose to 99.4% of lines and 98.1% of branches. The whole bench takes about 20 s of RTL simulation, against 15.5 s before.

3 What is open
--------------

The fifth draw was run only on the final testbench, which was not written for it, and it passes both bars with 87% of all mutants (26 of 30) and 75% in control (15 of 20). Its survivors (1, 18, 21 and 32 of all, 96, 98, 99, 102 and 103 of control) have neither a test nor an argument yet. Fourth-draw mutant 92 (an idle cycle of the lane after each slot event, in which a move can run) also has neither, and a cycle-exact case of the aligner unit test could show it. The held-out figures of the third, fourth and fifth draws (80%, 80% and 87% of all) show that the default draw's 93% overstates how much of the RTL the bench can tell apart, and that the read-out back-pressure logic of the aligner is the least covered part.

Scenario flushes catches second-draw mutant 25 only if the predictor's visit phase at its start lets the lost flush requests fall on streams with open frames. By count, 3 of the 12 phases would miss it. Every run that it was tried after caught it, but no run sweeps the phase. Scenario shifts catches fourth-draw mutants 28 and 96 after each of three different runs.

The testbench after 6de1931 has not run in a whole ``make signoff``. On r52's synthesized and final netlists, ``signoff run --only bench,gatesim`` passed with the testbench of 69d24a9 and again with that of ad5c365, which has every scenario above (16 and 24 items each).

The default draw was run again on the RTL after the channel request repair (89ce7d7) and gave 87% of all mutants (26 of 30) and 85% in control (17 of 20). Its new survivors 2 and 21 each change one stream's place in the channel request pick, stream 5 and stream 4. Scenario catchup on the reconfig run catches mutant 21, and with it the draw gives 90% (27 of 30) and 85% (17 of 20) on the testbench of 397770e. Mutant 2 is argued in the specification, section 13.5, on a cycle model of the pick rather than a proof. The older survivors keep their arguments as mutants 1 (set aside), 10, 11, 95, 102 and 104.

The repairs of the reference payload and of parked pre-transmitted copies (a30f53c) changed the default draw. Under ``make ci`` on a30f53c it gave 83.3% of all mutants (25 of 30), under the bar, and 85% in control (17 of 20). Its new survivor 1 reads the burst index of another stream, an entry past the table for stream 4, in the step of the reference payload (isf_header.sv). Scenario bnmisses on the longft run, three CIS with BN 2 and five central payloads missed in a row, catches it (f5035df; a four-payload version on streams 0 to 3, 2ffa01d, did not, because the mutant changes stream 4 alone), and the draw gives 86.7% (26 of 30) and 85% (17 of 20) on the testbench of 8d1eb4e. The ingest mutant that earlier draws set aside is now counted as survivor 2, and the pick mutant is survivor 3; with 10, 11, 95, 102 and 104 they keep their arguments in the specification, section 13.5. The other draws (``--seed 2`` to 5) were not run on this RTL.
