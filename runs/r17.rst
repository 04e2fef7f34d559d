r17 Configuration read-back by word position (probe, stopped at global route)
=============================================================================

In r15 the largest root of the nets through overflowed routing cells was ``cfg_event_start`` (12.2% of the crossings), and the configuration words of one stream lay up to 1,450 um apart, because the placer lines up each field of all 12 streams in its own band beside that field's readers. The APB read-back selected the word within each stream first and the stream second, so each stream's word select drew all eight words of that stream together across the bands, about 2,700 bits over several hundred micrometres each. The read-back now selects the stream first for each word position, from twelve registers that lie together in one band, and then the word from the eight results (``rtl/isf_regs.sv``, section "Read data"). The read value, its cycle and the registers are unchanged.

The probe ran in a working copy of 8e1de06 with the lock's SDC and fixed outline of e558d2f and this RTL change, from synthesis through global routing, 8 threads. The following table compares it with r15.

================================  ====================  ====================
Figure                            r15                   r17 (probe)
================================  ====================  ====================
Synthesis (cells, area)           95,480, 725,571 um2   95,067, 724,726 um2
Placed WNS, TNS                   +0.11 ns, 0 ns        +0.17 ns, 0 ns
Clock gate copies                 1,488                 1,767
Clock tree WNS, hold, repaired    +0.06 ns, +0.05 ns    +0.02 ns, +0.05 ns
Setup skew (clk)                  1.46 ns               1.44 ns
Global route usage                60.89%                52.79%
Global route wire                 13.32 m               11.74 m
Overflow met1, met2               5,907, 1,702          3,501, 1,362
Overflow met3, met4               5,841, 828            2,916, 622
Overflow, total                   14,278                8,401
================================  ====================  ====================

::

   met1            599296        359612           60.01%             5 /  1 / 3501
   met3            710418        385768           54.30%             6 /  1 / 2916
   Total          2479152       1308709           52.79%            14 / 12 / 8401

``make congestion`` (runs/r17/congestion.txt and congestion.png) finds 6,032 of the 8,320 sampled overflowed tracks in the middle street, still between x = 290 and 1,477 um, and 2,284 over the top macro row. ``cfg_event_start`` has left the list of large roots. The largest are now the predictor's visit select (8.3%), the window loads ``stream_load`` (7.1%), the configuration words' gate enables (4.1%) and the APB write data (3.8%), followed by the header's stream select from ``head_hit``, whose unnamed nets reach about 1,000 multiplexer inputs each between x = 440 and 1,590 um. Most nets over the top macro row run between cells in the top rows of the middle street (wire buffers legalized against the macro edge at y = 1,447 um) and were detoured over ``u_pay0``.

The change removes 41% of the overflow at no cost in timing, so it is kept as an RTL change after freeze, with this run as its reason.
