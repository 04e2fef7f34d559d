Linnet-ISF release 1.0
======================

Release 1.0 is commit 0572997. Its figures come from run r30, which ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a fresh clone of that commit with an empty build folder (runs/r30.rst). The block is not signed off: the verdict was SIGNOFF OPEN with 22 checks passed, and each open check stands in signoff/pending with r30's figure and cause.

1 What was run
--------------

The following table lists what ran on the clean checkout and its result.

=================================  ==========================================================================
Command                            Result
=================================  ==========================================================================
``make signoff``                   Synthesis to GDS in 2 hours 18 minutes, then ``signoff run --record``:
                                   SIGNOFF OPEN, 22 passed, open routing, antenna, drc, lvs, slack, clocks
                                   and electrical
Scan shift simulation              PASS, 8 chains, no mismatch
Four-state reset check             PASS, and its damaged netlist fails
Floorplan check                    PASS, all targets met
Stall cases                        both fail, as the known misses of specification section 14
``make views``                     SPEF and Liberty for ss, tt and ff, each corner in its own session, and
                                   the abstract LEF, beside the finish stage's netlist, GDS and func SDC
``make layout-picture``            runs/r30/layout.png
``make slack-shift``               section 3 of doc/correlation.rst
``make rc-check``                  section 2 of doc/correlation.rst
=================================  ==========================================================================

``make views``, ``make layout-picture``, ``make slack-shift`` and ``make rc-check`` ran in the same clone after it was brought to ebf75f7, which changed only scripts/rc_fit.py (gate copies in the slack comparison) and a run record, so that no stage reran. ``make ci`` ran through .ci/run on a clean clone of the commit that records this release, with an empty HOME.

2 What was not run
------------------

``signoff run --release`` was not run, because open items fail it by definition. No sign-off ran with a second mutant draw (``--seed``). The stage margins were not derived as settings from r30, so the stages still repair with the margins of the first flow. The hand-off views are not committed.

3 Figures against the README
----------------------------

Every figure in the README's targets table that names r30 was read from this run's logs and sign-off report. The mutant score and the checks that CI runs are those of the same RTL (29afd09), unchanged since r27.
