Linnet-ISF release 1.1
======================

Release 1.1 is commit ad6ce46. Its design is that of 2fd83bc, and ad6ce46 adds to it only the removal of the row slack_shift from signoff/pending and the runs/signoff.csv that r54 recorded, so that no stage input differs. Its figures come from run r54, which ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 2fd83bc with an empty build folder at the pinned 8 threads (runs/r54.rst). The block is signed off: the verdict of the run was SIGNOFF PASS with 29 checks passed, and ``signoff run --release`` passed on r54's database at ad6ce46.

Release 1.1 brings, against release 1.0, the read-out back-pressure change, the stage margins of the third attempt, the kit set-up's drop of and2_0, and the stimulus of the mutant draws.

1 What was run
--------------

The following table lists what ran on the clean checkout and its result.

==================================  ==========================================================================
Command                             Result
==================================  ==========================================================================
``make signoff``                    Kit set-up to GDS in 2 hours 59 minutes, then ``signoff run --record``:
                                    SIGNOFF PASS, 29 passed
Scan shift simulation               PASS, 8 chains, no mismatch
Four-state reset check              PASS, and its damaged netlist fails
Floorplan check                     PASS, all targets met
Stall cases                         all ten pass
``signoff run --release``           SIGNOFF PASS, 30 passed, record included
``make slack-shift``                PASS at the third attempt (runs/r54.rst, section 4)
``make rc-check``                   PASS, 5.6% and 13.6% over 12,691 nets of route.odb
``make congestion``                 no overflow
``make views``                      SPEF and Liberty for ss, tt and ff, each corner in its own session, and
                                    the abstract LEF
``make layout-picture``             runs/r54/layout.png
==================================  ==========================================================================

``signoff run --release`` ran in r54's clone at ad6ce46 on r54's database, with its own output folder. The other commands ran in the same clone at 2fd83bc after the run, with no stage rerun. ``make ci`` ran through .ci/run on a clean clone of the commit that records this release, with an empty HOME.

2 What was not run or is open
-----------------------------

The checks that later commits added were run by hand on r54's final database with those commits' scripts, and are not part of the release's own ``make signoff``. The RC check of every net over 50 um of the final route (4026cd6) passes with 5.3% and 12.9% over 19,656 nets. The SRAM address and mask pin check at 0.5 ns (4026cd6) misses at ss on one pin, ``u_pay2.u_macro/addr1[3]`` with 0.666 ns, which sign-off passes at the SDC's 1.5 ns (runs/r54.rst, section 5).

The RTL of this release has the faults that main repairs after it: a missed or stall-refused CIS payload shifts the numbering of the later payloads of its direction, a BIS whose pre-transmission reaches three or more frames ahead loses payloads and IRC and PTO above 7 cannot be configured, payloads of 249 to 255 bytes leave without their payload beats, a stream's channel requests can be refused for long periods and a window's channel can come late at the largest allowed max_latency, a channel map changed between two subevents gives a channel outside the map, and the ingest's beat-order assertion fires on the last beat of a PDU cut by a reset. The hand-off views are not committed.

3 Figures against the README
----------------------------

Every figure in the README's targets table that names r54 was read from this run's logs, its sign-off report and the commands above.
