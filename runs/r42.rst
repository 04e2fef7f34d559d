r42 The antenna stage on r38's ECO database (probe)
===================================================

This probe tried the antenna stage of b5c4b18 (flow/antenna.tcl, flow/def_splice.py) on a copy of r38's ECO database (39 nets over the antenna ratio), in a working copy of that commit's files with 8 threads (4 for the last round). It found two faults, which b5c4b18 and aa6b89f fixed, and the cause of the net that no round could clear. Nothing was signed off; run r43 carries the stage of aa6b89f on r38's build through sign-off.

1 Rounds
--------

- The first `make antenna` stopped after its route step, because the router could not write its marker report into a reports folder that the fresh working copy did not have. The stage now makes the folder (in b5c4b18).
- The second stopped in the splice: the prepared DEF lists the supply nets vccd1 and vssd1 in NETS as well (with rebuffer7062's supply pins, connected without the special flag), and the route step's DEF does not. The splice now keeps such an entry when it has no wire, and stops if it has one (in b5c4b18; the damaged case ``supply_wire_dropped`` of ``make check-def-splice``).
- The rounds then ran step by step with the same scripts:

=====  ====================  ==========================  =====================  ======================
Round  Nets before           Diodes (nets)               Router violations      Nets after
=====  ====================  ==========================  =====================  ======================
1      39                    120 (95)                    0                      5
2      5                     11 (9)                      0                      1
3      1                     2 (2)                       0                      1
=====  ====================  ==========================  =====================  ======================

Each round held about 103,500 nets as special nets (1.77 to 1.79 million shapes); every round restored the 6 global-connect rules of the input database and found every held and routed net with its wire after the splice. A round took about 8 minutes (prepare 2, route 3 to 5, splice and join 1).

2 The net that stays
--------------------

``u_header.s4_ts[4]`` broke the met1 side-area rule at the scan input of ``u_pay2.p0_wdata_q[17]`` (636 of 400) after rounds 1, 2 and 3, with the same figure each time, and with four diodes beside the flop after round 3. Its wire holds a 132 um met1 run from x = 1,118 to 1,251 um towards ``_115365_``, and its guides hold a met1 guide over the same 20 routing cells. The router joined the diodes to a different piece of met1 from the one that carries the scan input and the long run, so they did not count for it.

The guides were the same in every round: the incremental global route of the prepare step gives a net whose pins change no new guides in a session that did not route. Two checks showed it: a net whose pin was disconnected and connected again between ``global_route -start_incremental`` and ``-end_incremental``, with its guides cleared, came out with no guides at all, on the ECO database with the flow's met1 adjustment of 0.45 and on round 2's database with met1 closed (1.0); without the clearing, the net kept its old guides, met1 run included. A round with ``repair_antennas -jumper_only`` instead found the violation and placed neither a jumper nor a diode.

3 The fix
---------

aa6b89f gives each horizontal met1 guide of a routed net that is longer than 4 routing cells (``ANTENNA_MET1_GUIDE_GCELLS``) to met2 and met3 over its whole length, and keeps met1 only in its cells that hold a pin of the net. Round 3 run again on round 2's database with this change lifted 5 met1 guides, routed with no violation and left no net over the antenna ratio.
