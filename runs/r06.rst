r06 Twelve streams through placement and clock tree
===================================================

The 12-stream RTL of 03f7b76 was taken through synthesis, floorplan, power grid, global placement, scan stitching, placement with repair and the clock tree, with the flow of 317c0f4. It is the first run at 12 streams with placed timing.

The following table gives the figures of each stage. Timing is at ss, 1.60 V, 100 C with 5% derates and 0.4 ns setup uncertainty, with ideal clocks up to placement and the built tree after it. Hold is at both corners.

==================  ========  =========  ===========  ==========  ===========================
Stage               Cells     Area um2   WNS (ns)     TNS (ns)    Hold (ns)
==================  ========  =========  ===========  ==========  ===========================
Synthesis           95,736    731,717    not timed    not timed   not timed
Placement           107,364   1,033,989  -2.50        -1,062.0    not timed
Clock tree          110,834   1,099,854  -3.10        -1,712.5    +0.05 after 652 hold buffers
==================  ========  =========  ===========  ==========  ===========================

Cells are counted without the 48,977 tap cells. The scan stage stitched 15,697 flops into chains of 2,229 to 2,230 flops on ``clk`` and 88 on ``pclk``.

The trial target of -0.67 ns at placement is missed by 1.83 ns. The worst paths all end on the aligner's stream-record write registers (``u_aligner.write_record``), and they are logic, not wire.

::

   Startpoint: u_aligner.load_pending[0]$_DFFE_PN0P_
   Endpoint: u_aligner.write_record[76]$_DFF_P_
   15.089   data arrival time
   -2.495   slack (VIOLATED)

The path runs through about 40 cells: the priority pick of a stream to reload, the operation select, the one-hot read of the stream record, the frame compare and the close decision. Sizing and buffering cannot take 2.5 ns out of it. It needs the operation lane split into a select stage and an update stage, with the write bypass moved to match, which changes the aligner's pipeline as the aligner Murphi model states it. That change is open.

The first clock tree, with the builder's defaults, had up to 16.3 ns of latency. Its trunk was padded with chains of delay buffers (10 before the register tree and up to 17 before the SRAM clock pins) to match the SRAM views' insertion delay, and it used ``clkbuf_1`` cells with slews of 4.3 ns. Building with ``clkbuf_4`` to ``clkbuf_16`` only and without the insertion delay brought the register latency to between 1.4 and 4.6 ns. The remaining skew is on the gated branches: a register behind a predictor window gate sees the gate's own branch (about 1.7 ns) on top of a full tree.

::

   Clock clk
      6.15 source latency u_header.win_cur_event[163]$_DFF_PN0_/CLK ^
     -3.29 target latency u_predictor.selected_event[14]$_DFF_P_/CLK ^

Moving each gate's clock input to an earlier buffer of the main tree was tried on the clock tree of r05's placement. It balanced the gated registers (mean arrival 4.61 ns against 4.14 ns at the ungated ones) but moved the same time onto the gates' enable paths, and the total negative slack grew from -1,785.9 to -3,137.6 ns, so it was not kept.

Not checked in this run: routing, and every sign-off check after placement.
