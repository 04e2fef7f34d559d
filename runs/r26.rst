r26 A select flop for every loop register word (stopped at global route)
========================================================================

In run r22 one decode of the held access address in ``isf_regs`` fed the clock-gate enables and the read selects of all 96 loop register words. It started 1,018 failing gate-enable endpoints (-2.94 ns at ss) and the read-back select into ``u_regs.local_read`` (-3.06 ns), through a chain of about 8.5 ns of wire buffers across the stream crossbar. The ECO stage's repair on the extracted route left the read-back select at -0.79 ns (runs/r23.rst), because it can only resize on SPEF parasitics.

This run gave every word its own read and write select flop, decoded from the request as the core takes it (de8e346), so that each select would drive only the 32 bits beside it. Port behaviour was unchanged: the bench, coverage (98.1% and 96.2%) and mutants (90% and 90%) passed. It ran from a clean build in a working copy with the flow of f71f509 and 6 threads, and was stopped at global route.

The following table compares it with r22.

================================  ====================  ====================
Figure                            r22                   r26
================================  ====================  ====================
Cells after synthesis, area       95,059, 724,726 um2   95,782, 730,559 um2
Placed WNS, TNS                   -0.73 ns, -8.35 ns    -0.78 ns, -10.03 ns
Clock tree WNS, hold              +0.03 ns, +0.06 ns    -0.08 ns, +0.05 ns
Global route usage, wire          52.20%, 11.59 m       57.12%, 12.60 m
Overflow, total                   1,202                 10,960
Over the top macro row            44                    3,100
================================  ====================  ====================

``make congestion`` (runs/r26/congestion.txt and congestion.png) puts the new select nets at the head of the roots: ``u_regs.read_select`` with 8.4% of the crossings of overflowed cells and the clock-gate enables of the words with 4.5%, ahead of ``u_predictor.visit`` and ``cfg_event_start``. The 96 select flops take their inputs from one decode of the request, so the placer keeps them beside it, and 96 long nets replace the 20 decoded nets (12 streams and 8 word positions) of r22.

The change was withdrawn. Run r27 keeps r22's wiring, with 12 stream and 8 word nets, and moves only the decode ahead of the flops.
