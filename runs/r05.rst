r05 The stalled placement repair
================================

The place stage's electrical repair at 12 streams stopped advancing after 79,000 of 101,718 nets (r03). With the repair's net trace turned on (``set_debug_level RSZ repair_net 1``), the nets it was working on at that point were the outputs of the configuration registers (``cfg_event_start``, ``cfg_nse``, ``cfg_ww`` and the header's window registers), each taking about 5 s. Stack samples of the running process showed where the time went.

::

   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

   sta::GraphDelayCalc::findDelays
   rsz::RepairDesign::repairNet

Each repair of a register output resized the register. That invalidated every net on the register's pins, so the next update re-estimated ``scan_en`` (15,667 pins) and ``rst_core_n`` (5,858 pins) from scratch, and the changed load on the unbuffered ``clk`` net retimed the whole design. Holding ``scan_en`` and ``rst_core_n`` with set_dont_touch (r03) does not stop their parasitics from being re-estimated, which is why it changed nothing.

Two changes in the place stage removed the stall. Nets with more than 128 sinks, other than clocks, get a geometric buffer tree first (flow/fanout_trees.tcl: groups of at most 24 sinks, halved along the longer side). Register and clock-gate sizes are held during repair_design, so that repair buffers the register outputs instead of resizing them, and they are left to the setup repair.

::

   fanout tree: rst_core_n, 5858 sinks, 2 levels
   fanout tree: scan_en, 15667 sinks, 3 levels
   fanout tree: 1364 buffers
   [INFO RSZ-0038] Inserted 9967 buffers in 6206 nets.
   repair_design 73 s

The following table compares the two runs on the legalized global placement of d572479.

===============================  ============================  ==========================
Step                             Before                        After
===============================  ============================  ==========================
repair_design                    stopped after 68 min          73 s
WNS after repair_design (ss)     not reached                   -10.15 ns
WNS after repair_timing and DPL  not reached                   -2.98 ns, TNS -1,115.6 ns
Second repair_timing and DPL     not reached                   -2.75 ns, TNS -337.4 ns
===============================  ============================  ==========================

A second setup repair on the legalized placement reached -1.96 ns before legalization and -2.75 ns after it, because legalizing the repair buffers moved cells by up to 227 um. The place stage now runs the setup repair twice, once before and once after legalization.

Timing-driven global placement was tried again with the fanout trees in place, once with 2% of the nets reweighted. Both runs spent more than 20 minutes in the first timing-driven step (``rsz::Rebuffer::fullyRebuffer``, which rebuffers every driver) and were stopped, so global placement stays wirelength-driven.

The worst paths after repair were the aligner's operation lane (flush queue to the stream-record write, -2.6 ns) and the APB read select over every stream word (``u_apb.response_data``, -2.98 ns). Both were shortened in the RTL (commit 03f7b76). Violating endpoints were spread over the predictor (``pending_correction``), the header's window registers, the ingest CRC and the aligner, with long wires between units and ABC's single-drive buffers in most of them.
