r10 Outer streets held to 25% during global placement
======================================================

Run r09 showed that the routability-driven placer inflated cells into the north, south and edge streets and beside the payload banks, so that configuration registers and parts of the ingest stood outside the middle street and their nets crossed the macro rows again. In this run partial placement blockages hold both macro rows and the outer streets to 25% of their area while the global placer runs (827ead6). Everything else is the flow and RTL of r09.

Probe P placed the netlist of r09 in this way and routed its global placement globally with the probe settings of r09 (30 congestion iterations).

=================================  ===================  ===================
Figure                             r09 (probe M)        r10 (probe P)
=================================  ===================  ===================
HPWL after global placement        8.10 m               7.62 m
Global route, usage                62.0%                56.9%
Global route, overflow             1,596                16
=================================  ===================  ===================

The placement picture shows the logic held in the middle street, with the outer streets at a low density of port-0 registers and ingest cells. The run itself gave the following figures.

==========================================  =================================================
Stage                                       Figure
==========================================  =================================================
Global placement (routability, 0.40)        HPWL 7.58 m, cells inflated by 53%
Placement, after repair                     WNS -0.34 ns, TNS -1.72 ns
Clock tree, after setup and hold repair     WNS -1.80 ns, TNS -70.6 ns, hold +0.05 ns, 253 hold buffers, skew 2.53 ns
Global route, 50 extra iterations (71 min)   47,147 overflows, 68.1% of tracks, WNS -22.4 ns
Detailed route                              not started, the run was stopped
==========================================  =================================================

The worst setup path after the clock tree ends on a gate copy's enable. A configuration word's write enable leaves a ``nor2_1`` that drives the GATE pins of all the word's copies, which stand beside their registers across the die, and that one cell takes 5.39 ns. The stage runs no electrical repair after the split, so the enable nets of the copies stay unbuffered.

::

   Startpoint: grp_p0_addr[0]$_DFFE_PP_
   Endpoint: u_regs.g_stream[5].g_word[4].u_gate.u_cell_split2
             (rising clock gating-check end-point clocked by clk)
      5.388   17.200 ^ _160417_/Y (sky130_fd_sc_hd__nor2_1)
     -1.509   15.516   library setup time
     -1.799   slack (VIOLATED)

The clock skew of 2.53 ns is the spread of the gate copies' registers (r09, section 4).

Global routing of the clock-tree database again did not converge. The held outer streets lowered the demand from 1.78 to 1.70 million track units, but the overflow stayed as high as in r09, because the middle street now carries more of it.

::

   met1            608627        464501           76.32%            11 /  2 / 12596
   met2            687778        527168           76.65%             2 / 13 / 14430
   met3            715533        468962           65.54%            16 /  2 / 13076
   met4            483805        239742           49.55%             2 /  7 / 7045
   Total          2495743       1700373           68.13%            31 / 24 / 47147

The probe of 16 overflows at global placement therefore did not carry over to the clock-tree database, whose demand is 20% higher (1.70 against 1.42 million). Routing the block needs the demand in the middle street to fall by about a fifth, or more tracks there. The next steps are a placement repair that adds fewer buffers (the spread of routability-driven placement makes 14,000 of them), an electrical repair of the gate enables after the split, a sparser met4 grid in the middle street, and less wiring in the header decision. No detailed route was started.
