Mutant draws
============

The mutant check of the sign-off draws 30 mutants from all of the RTL and 20 from its control logic. Its default draw is the one that CI and every whole run judge. ``--seed N`` draws another set, and the bars are the same: 85% of all mutants and 70% of control mutants caught. Three more draws were run on the RTL of release candidate 6de1931, which the testbench changes below leave unchanged, with ``signoff run signoff/linnet_isf.toml --only mutants --seed N``.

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
=======  ====================  ============  ============  ====================================================

2 Testbench changes
-------------------

The second draw's survivors were given stimulus first (ae6fc43), then the third draw's (8e5ba61). Each new scenario is played by an existing testbench run after a fresh reset, because the bench already has the 12 runs that the sign-off allows. The scenarios and checks are listed in the following table, and the specification gives their content (section 13.3) and the arguments for the mutants that no stimulus within it can show (section 13.5, one table for each draw).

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
=========  =====================================  ================================================================

The unit tests gained three cases that show argued mutants: context_six and context_full of the header at 24 streams (second draw 21, third draw 109 and 111) and word_edges of the APB and register block (third draw 12). Coverage rose to 98.5% of lines and 97.0% of branches. The whole bench takes 18 to 21 s of RTL simulation, against 15.5 s before.

3 What is open
--------------

The fourth draw was run only after the changes above, on a testbench that was not written for it, and it fails the 85% bar of all mutants with 24 of 30. Its survivors are mostly in the aligner's flush queue and frame-queue room logic (28, 29, 96, 99 and 102), the predictor (8), CSA#2 (3) and a register clock gate (10). They have neither a test nor an argument yet. The figure shows that the default draw's 93% overstates how much of the RTL the bench can tell apart, and that the read-out back-pressure logic of the aligner is the least covered part.

Scenario flushes catches second-draw mutant 25 only if the predictor's visit phase at its start lets the lost flush requests fall on streams with open frames. By count, 3 of the 12 phases would miss it. Every run that it was tried after caught it, but no run sweeps the phase.

The testbench of 8e5ba61 has not run in a whole ``make signoff``. On r52's synthesized and final netlists, ``signoff run --only bench,gatesim`` passed with the testbench of 69d24a9 (16 and 24 items). Release candidate 6de1931 and the run r52 carry the testbench before these changes.
