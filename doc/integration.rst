Linnet-ISF integration notes
============================

1 Design
--------

Linnet-ISF is a hard block that sits between the analyzer's 40-channel demodulator bank (west) and the host packet path (east), with configuration from the chip's APB3 bus (north). It is delivered as GDS, LEF, Liberty, a netlist, SPEF and SDC. This note lists what the chip must provide at the block boundary. Ports and registers are specified in the Linnet-ISF interface, and the rules of operation in the Linnet-ISF specification.

2 Pin sides
-----------

Pins are grouped by the neighbour they connect to, as the following table shows.

==========  ====================================================================================================================  ===========================================
Edge        Pins                                                                                                                  Neighbour
==========  ====================================================================================================================  ===========================================
West        ``s_axis_*`` (79 pins)                                                                                                Demodulator bank, at the middle of the edge
East        ``m_axis_*`` (79 pins)                                                                                                Host packet path, at the middle of the edge
North       ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``pclk``, ``presetn``  APB3 bus
North       ``clk``, ``rst_n``                                                                                                    Core clock and reset
North       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``                                                                 Scan controller
West, east  met5 power straps                                                                                                     Chip power grid
==========  ====================================================================================================================  ===========================================

Signal pins are on met1 to met4. met5 is reserved for power.

3 Clocks
--------

The block needs two clocks with no phase relation, listed in the following table. Both must run whenever either reset is applied, because the minimum reset lengths count cycles of both. ``clk`` may stop outside a reset. An APB access open across the stop ends after ``clk`` runs again, outside the bound of the Linnet-ISF interface, section 6.1.

=================  =========  =====  ==============================================
Clock              Period     Mode   Note
=================  =========  =====  ==============================================
``clk``            13.333 ns  func   Core, demodulator and read-out interfaces
``pclk``           40 ns      func   APB
``clk``, ``pclk``  40 ns      shift  Scan shift, ``scan_en`` and ``test_mode`` high
=================  =========  =====  ==============================================

The block's timing assumes the port budgets in the following table, counted from the mean clock arrival at the block's registers. The chip must meet the other half of each budget. The scan ports carry no functional data, so in func mode they have no budget: their setup paths are false, and only their hold checks stay, at a delay of 0. The chip may leave ``scan_in`` at any value outside shift and must not use ``scan_out`` there.

============  ===========  ============  =============================
Interface     Input delay  Output delay  Driver and load assumed
============  ===========  ============  =============================
``s_axis_*``  6.0 ns       6.0 ns        sky130_fd_sc_hd__buf_2, 20 fF
``m_axis_*``  5.3 ns       5.3 ns        sky130_fd_sc_hd__buf_2, 20 fF
APB           16 ns        18 ns         sky130_fd_sc_hd__buf_2, 20 fF
Scan (shift)  16 ns        18 ns         sky130_fd_sc_hd__buf_2, 20 fF
Scan (func)   hold only    hold only     sky130_fd_sc_hd__buf_2, 20 fF
Clock ports   .            .             sky130_fd_sc_hd__clkbuf_8
============  ===========  ============  =============================

4 Resets
--------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low, asserted asynchronously and released inside the block through two-flop synchronizers, so the chip may drive them from any domain. Each must stay low for at least 250 ns with both clocks running. The resets may be applied alone or together and released in either order. While the core is in reset, ``s_axis_tready`` is low and the demodulator's beats are lost, ``m_axis_tvalid`` is low, and APB accesses end with ``pslverr``. A reset of the APB side alone does not disturb following. The full behaviour, including accesses cut off by a reset, is given in the Linnet-ISF interface, section 3.

In scan mode ``test_mode`` bypasses both reset synchronizers, so the resets then act directly on the flops. The tester must hold both resets high (released) for the whole of every shift, because a reset during shift clears the chains. A reset in scan mode is applied only with ``scan_en`` low, and is then released at least one shift period before ``scan_en`` rises. The shift mode's timing holds ``rst_n`` and ``presetn`` high by case analysis and times no reset path.

5 Demodulator stream
--------------------

The follower never back-pressures: ``s_axis_tready`` is high whenever the core is out of reset. The demodulator must keep the beat order of the Linnet-ISF interface, section 4.2. It may interleave beats of different channels word by word, but it must start a PDU only when its first two words (access address and header) are both in its channel FIFO, so that they are sent in consecutive cycles, and it must not start a second PDU on a channel before the first has ended with ``tlast``.

Beat 0 must carry the capture time of the start of the access address in ``clk`` cycles, and it must reach the block within the stream's max_latency of that time. The demodulator's eight-word channel FIFO gives at most 256 us at 1 Mb/s, which the 16-bit max_latency field covers.

6 SRAM macros
-------------

The block contains four sky130_sram_1kbyte_1rw1r_32x256_8 and four sky130_sram_2kbyte_1rw1r_32x512_8 macros. Their Liberty views exist for the typical corner only, so the block's sign-off derates them by 10% and every figure that rests on them is an estimate.

The Liberty views give a maximum transition of 0.04 ns on every macro input pin, which is the top of their characterization tables. No sky130_fd_sc_hd cell drives a placed net that fast, so every macro input is driven by a flop inside its wrapper, placed at the pin, and the delay at these pins is extrapolated beyond the tables. Chip-level checks will report these pins over the limit. The flow's run-time copies of the views hold these pins to 0.5 ns, the limit of the other macro inputs, and the sign-off configuration lists them as macro pins whose limit no cell meets. The measured transitions at these pins are reported with each run, so that the excess can be reviewed against the macro's characterization.

7 Power
-------

The block has one supply pair (VPWR and VGND for the cells, vccd1 and vssd1 for the macros, all at the same rails). The grid uses horizontal met5 straps that cross the macros and reach the macro rings by via4, and vertical met4 straps in pairs 10 um apart at a pitch of 287.36 um, one pair in each edge gap and in the wide channel between the payload banks. It is fed where the chip's met5 rails enter at the west and east edges, so the chip grid must provide met5 rails at both edges at the block's strap pitch.

Static IR drop within the block is held to 3% of the supply per rail, assuming 6 mW per SRAM macro (3.3 mA at 1.8 V, 27 mA for all eight). In run r54 the drop was 0.110% (1.98 mV) on vccd1 and 0.104% (1.88 mV) on vssd1 at 177.8 mW (tt, the workload test), fed at every met5 block pin. A chip that adds its own drop must share the 3% between the levels, because the drops add.

8 Test
------

All flops are scan flops in eight chains, seven on ``clk`` and one on ``pclk``, so no chain crosses a clock. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. In shift mode ``test_mode`` and ``scan_en`` are high, both clocks run at 25 MHz, and every clock gate is open. Chains are stitched in placement order after placement, so their lengths belong to a layout. Those of run r54 are given in the following table.

=======  =====  =====================
Chain    Clock  Flops
=======  =====  =====================
0, 1     clk    2,333 each
2 to 6   clk    2,332 each
7        pclk   88
=======  =====  =====================

A full load therefore takes 2,333 shift cycles for the 16,414 flops of run r54. Outside scan mode ``scan_en`` and ``test_mode`` must be held low, as the functional timing assumes.
