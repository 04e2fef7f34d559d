r39 Antenna rounds that keep the other wires, with cells locked (probe)
========================================================================

r37 stopped on pin access when it routed only the nets of its diodes. Two variants of such a round ran on r36's final ECO database (43 nets over the antenna ratio), in the working copy of r36 with 6 threads. The script is not committed; the flow keeps the ECO stage's route of the whole block. Both variants differ from r37 in three ways: every placed cell was locked while the diodes were legalised, so that no cell moved under a kept wire; the nets whose wires on li1, met1 or a via lay over a new diode (widened by an access margin) lost their wires as well; and a route that stopped with DRT-1231 was started again after the named pin's nets and the nets over its cell had lost their wires too. The router names the pin only in its message, which the script kept with ``utl::teeStringBegin``.

1 Variant a: access margin 0.5 um
---------------------------------

The diode repair, with the stage's ratio margin of 30%, found 113 nets and inserted 211 diodes, all in free sites. With the nets over the diodes, 581 nets lost their wires. The route stopped three times with DRT-1231, each time on the RESET_B pin of a scan flop with reset (sky130_fd_sc_hd__sdfrbp_1) on a reset fanout net: ``cfg_anchor[253]``, then ``u_csa2.stream_index[34]`` and ``cfg_event_start[270]``, then ``u_ingest.map_open[30]`` and ``cfg_anchor[129]``. The fourth route ran to its end: 24,348 violations after the first pass, and 14,122 unchanged from about the sixth iteration to the twentieth (10,000 shorts, listed up to the report's cap, and 1,531 spacing violations, on met1 to met4 and mostly between x = 600 and 1,500 um, over nets far from any diode). 5 nets were left over the antenna ratio. The database was not signed off.

2 Variant b: access margin 0.2 um and reset pins cleared ahead
--------------------------------------------------------------

With the narrower margin, 439 nets lay over a new diode. Ahead of the route, the 180 RESET_B pins on the nets that lost their wires had the nets over their cells cleared as well (787 nets), so that 1,184 nets lost their wires. The first route reported no violation up to 20% of its first pass and 3,188 at 30%, and stopped with DRT-1231 at ``cfg_anchor[253]``/RESET_B again, although that pin's reset net, fanout_net_822, had kept its wire. The second route started with 9,237 violations at 10% of its first pass, where the first had none: a route that stops leaves its partial state in the session, so a second route in the same session does not start from the database. The run was stopped there.

3 What it shows
---------------

- In this router's incremental mode, a pin can lose its access when a neighbouring net is routed again, even when the pin's own net keeps its wire. In both variants and in r37 it was the RESET_B pin of sdfrbp_1 on a reset fanout net.
- A retry after DRT-1231 has to start from the database in a new session; a retry in the same session starts from the stopped route's state (variant a's 14,122 violations).
- The antenna count itself fell from 43 to 5 where the route ran, so the rerouting of fewer nets does what it was meant to; the open question is the router, not the diodes.
