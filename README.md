# Linnet-ISF

Linnet-ISF is the LE Audio isochronous stream follower of a wideband Bluetooth protocol analyzer. It takes the PDUs that the analyzer's 40-channel demodulator bank captures, matches them to the tracked connected and broadcast isochronous streams, predicts each stream's schedule and channel, checks CRC-24, decrypts and authenticates the payloads with AES-CCM, drops retransmitted copies and emits one frame per stream and event on a 64-bit AXI4-Stream. It is one flat block, `linnet_isf`, on sky130hd with eight SRAM macros, a 75 MHz core clock and an APB3 port at 25 MHz. The specification is in doc/.

![Routed layout of linnet_isf](runs/r63/layout.png)

The picture shows the GDS of run r63, the RTL of main, which is not signed off (below), with met1 blue, met2 red, met3 green, met4 yellow and met5 grey. The eight SRAM macros stand in two rows with the logic in the street between them. The per-stream registers and stream selects in the west half of the street are held to a lower density, so that their wiring fits, and the met4 straps stand in pairs 287 um apart, with one pair in each edge gap and in the channel between the two middle payload banks.

**Sign-off: release 1.1 is ad6ce46, the design of 2fd83bc laid out by run r54, with SIGNOFF PASS and `signoff run --release` passing on r54's database (runs/release-1.1.rst), and its GDS breaks the technology's antenna rule (below). The RTL of main, with the repairs that followed it and those of issues 41 and 45, is not signed off: run r63's layout of it passes every check of the sign-off but the mutant check, and no figure below is of it unless the row says so.** Run r63 took the RTL of main through every stage of the flow, going on from r62's last ECO database at the antenna stage, whose first round now also buffers every SRAM input that carries diodes of the earlier repairs and removes those diodes (runs/r63.rst). Its second sign-off run, with nothing left in signoff/pending, passed the deck DRC with no marker, LVS, routing, antenna (no net over the ratio), electrical (slew at ss included), setup (+0.135 ns at ss) and hold (+0.051 ns at ff) at every corner and mode, gatesim, equivalence, power and IR, and failed only the mutant check, which kept mutant 2 and caught 25 of 30 over all modules against the bar of 26. Mutant 2 changes nothing at the block's outputs and only the stream table's port-1 address while that port is disabled, which `make check-mutant-proof` proves by module in CI, and the sign-off's own proof and idle-pin analysis of it, each under a CPU-time limit, do not finish in most runs, so signoff/pending carries the bar as linnet_isf:mutants:all with a reason that starts with 'tool:', and that proof stands in for it. No sign-off run has read that row, and with it a sign-off run of r63 would end at SIGNOFF OPEN, not SIGNOFF PASS. On r63's final layout `make check-antenna-gds` finds no ratio over the limit, the SRAM address and mask pins have at most 0.454 ns at ss against the project's 0.5 ns, the RC correlation meets both bars (6.4% and 14.0% over 24,385 nets), and the scan shift simulation, the four-state reset check, the floorplan check and the ten read-out stall cases pass. `make slack-shift` fails at the detailed-route stage: five endpoints lost up to 0.467 ns from the extracted route to sign-off against that stage's 0.25 ns margin, and signoff/pending lists the miss as slack_shift. The default mutant draw of the installed sign-off sets mutant 2 aside by rule (a change of a RAM's idle pins, unused reads, order of words or scan mode) in two of the three runs of `make ci-signoff` on 99568dd's RTL and bench, and then catches 26 of 30 over all modules (86.7%, bar 85%) and 17 of 20 in control. The first run of the same day kept mutant 2 and caught 25 of 30, and so did the sign-off runs of r62 and r63 and the runs of the `make ci-signoff` checks while layout runs loaded the machine, so the bar is met only when the rule sets mutant 2 aside, whose analysis the sign-off documents as one that may not finish on a large design. The survivors 3, 10, 11 and 19 are argued in the specification, section 13.5. The predictor unit test now checks the round-robin order of channel requests and fails on mutant 3, but the mutant check runs only the top-level testbench, which may not reach inside the design, so the sign-off's figure does not move (runs/r63.rst, section 5). Runs r57 and r58 laid out the RTL of issue 41 and stopped in the antenna stage with 9 ps of setup missing after the second ECO round (runs/r58.rst). Run r54, the whole flow of 2fd83bc in one `make signoff SIGNOFF_FLAGS=--record` from a clean clone into an empty build folder at the 8 threads that flow/settings.mk pins, with nothing changed while it ran, passed all 29 checks of the sign-off with no deck DRC marker, and the scan shift simulation, the four-state reset check, the floorplan check and all ten read-out stall cases passed (runs/r54.rst). Setup is +0.390 ns at ss and hold +0.054 ns at ff. The stage margins of the third attempt hold on r54 (place 1.283 of 1.45 ns, cts 0.481 of 0.85, route 0.126 of 0.40, routed 0.222 of 0.25), and the row slack_shift then left signoff/pending. The per-layer RC meets both bars on every net over 50 um of r54's final route (5.3% at the median and 12.9% at the 90th percentile over 19,656 nets). The project's check of the SRAM address and mask pins at 0.5 ns, which sign-off holds only to the SDC's 1.5 ns, misses at ss on r54: one pin, `u_pay2.u_macro/addr1[3]`, has 0.666 ns behind a buf_6 that the second ECO round inserted, which r63 meets at 0.454 ns (runs/r54.rst, section 5). Release 1.0 (0572997) was cut at SIGNOFF OPEN (runs/release-1.0.rst). No ECO script or metal-change patch of an earlier layout stands outside the flow, so none is named here.

**Antennas: the final layout of r63 meets the antenna rule in sign-off's check, and `make check-antenna-gds` finds no ratio over the limit on its final GDS, but it has not signed off, and no signed-off layout meets the rule.** The kit's LEF gives the diode cell's diode pin a gate area, which its layout does not have, and check_antennas counted it as gate oxide, so every diode divided a net's ratio instead of raising only its limit. Every layout before 3116178, r54's included, was repaired and signed off against that diluted ratio, and a measurement of the final GDS of a layout of 7961103 found 86 nets over the technology LEF's limit, up to 16,239 against 5,938 on met3. Since 3116178 the kit copy models the diode as drawn (`make check-kit-antenna`), and `make check-antenna-gds` measures every gate's ratio on the GDS, metal step by metal step, with the metal and gates inside the cells and SRAM macros. The antenna rounds put a buf_8 by each SRAM input and scan data input over the ratio, whose long net then ends on the buffer's larger gate, and a diode by each other cell input over the ratio that the repair left without one within 5 um. The first round also buffers every SRAM input whose net carries diodes of the earlier repairs, which no number of diodes protects and whose load slowed the pins on r62, and removes those diodes. In r63 the three rounds took the 91 nets over the ratio of the last ECO round's database to 11, 1 and none, and no SRAM input of the final layout carries a diode.

Since 2fd83bc, main repairs the following in its RTL, each with a test that fails on the RTL before it: a missed or stall-refused CIS payload no longer shifts the numbering of the later ones (specification 7.2: a reference payload with an acknowledged flag, moved by the peer's NESN, so that the numbering follows any number of payloads that the follower misses while it takes a PDU of the peer between two changes of its NESN, and a CRC check of a PDU refused as a slot overflow); a BIS pre-transmitted copy three or more frames ahead no longer closes frames that still wait for their own copies but is parked and taken into its own frame once that frame is at most B + 1, so its payload leaves when its own copy is missed, and IRC and PTO take 1 to 15 and 0 to 15 (specification 9.2, interface 6.6); payloads of 249 to 255 bytes leave with their 32 payload beats; channel requests are served round robin one window ahead, with a bound on the wait and the limits it sets on max_latency and the step (specification 5.3, interface 6.5); CSA#2 takes the subevent index modulo the channel count after a map change; the ingest's beat-order assertion accepts the last beat of a PDU cut by a reset; a copy of R keeps the acknowledged flag, so that a copy taken after the peer's acknowledgement of R no longer numbers the later payloads of its direction two too low (specification 7.2; unit case cis_copy_of_r, reference model and Murphi link model); the take of a parked copy in a cycle in which a move waits for room in the frame queue reads and writes its own stream's record alone (aligner unit case parkmove); a CIS payload number is never above the highest that its subevent can carry, E x BN + min(k, BN - 1), and a stream without a flow state starts there, so a sender in step is numbered right from its first PDU when the stream is followed from a later event (specification 7.2; header unit cases cis_join_later, cis_join_behind and cis_bound_retransmission, scenario joins, reference model and Murphi link model); and the PDU that makes a flow state valid sets the acknowledged flag when the peer's PDU just before it in its event already holds its payload, so an acknowledgement captured before the flow state is no longer lost (specification 7.2; header unit cases cis_ack_before_start, cis_ack_peripheral, cis_ack_not_adjacent and cis_ack_subevent_zero, scenario ackfirst, reference model and Murphi link model). The remaining limits of these rules are stated in the specification, section 14. The default mutant draw on this RTL gives 86.7% of all (26 of 30, mutant 2 set aside by rule) and 85% in control (17 of 20) under `make ci-signoff` on 99568dd, with the survivors argued in the specification, section 13.5. Synthesis of 02d84bc gives 114,578 cells in Yosys's count on the current machine, where d4daf2b gives 112,360 and the RTL of d3db794 112,218 (109,760 for that RTL on the machine of the earlier runs), of them 9,061 for the parking of pre-transmitted copies in that earlier count.

## Targets and results

The following table compares the specification's targets with the latest measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, OCV | 75 MHz (13.333 ns), WNS >= 0 at sign-off | sign-off WNS +0.390 ns (met), from u_predictor.visit[11] to csa_req_event[2]; +0.562 ns on the extracted route before the ECO rounds; +0.191 ns on the global route after its repairs; +0.69 ns after the clock tree (placement parasitics) (r52: +0.270 ns); r63 of the RTL of main (not signed off): +0.135 ns in its sign-off runs | r54, 2fd83bc; r63, 02d84bc |
| Placed timing, trial target | WNS >= -0.67 ns (5% of the period) | +0.88 ns, TNS 0, with the place stage's 1.45 ns margin | r54, 2fd83bc |
| Hold, also at ff | >= 0 | sign-off +0.054 ns at ff, +0.120 ns at tt, +0.293 ns at ss, in func and shift mode (r52: +0.042, +0.109, +0.295 ns); r63 (not signed off): +0.051 ns at ff, +0.102 ns at tt, +0.265 ns at ss | r54, 2fd83bc; r63, 02d84bc |
| Global routing | no overflow | none after the clock tree and none after the global route stage's repairs | r54, 2fd83bc |
| Detailed routing, DRC, LVS | clean | no deck DRC marker, no router marker and no LVS short on r54, whose antenna stage met a ratio that counted each diode as gate oxide; r63 (not signed off): no router marker, no deck DRC marker, LVS passed, no net over the antenna ratio in sign-off's check and none on its final GDS in `make check-antenna-gds` | r54, 2fd83bc; r63, 02d84bc |
| APB and scan shift clocks | 25 MHz | constrained at 40 ns; sign-off passes sdc, constrained, exceptions and crossings | r54, 2fd83bc |
| Scan | full scan, 8 chains | 16,414 flops in 7 chains of 2,332 or 2,333 on clk and 1 of 88 on pclk; the shift simulation passes on the final netlist | r54, 2fd83bc |
| Planned size | about 37,000 placed cells | 98,673 cells after synthesis (92,278 without buffers and ties, within the 111,000 ceiling of the size check), 116,934 placed without fill and taps, of them 10,003 antenna diodes; the RTL of 02d84bc synthesizes to 114,578 cells in Yosys's count on the current machine, and r63's final netlist has 139,558 cells without fill, decap and taps, 14,862 of them diodes (not signed off) | r54, 2fd83bc; r59 and r63, 02d84bc |
| Outline | 1.5:1 at 48% starting utilization, fixed at freeze | die 2,949.98 x 1,974.72 um and core 2,929.74 x 1,952.96 um, held by the floorplan check; 48.0% at the floorplan, 54.2% with taps and macros at sign-off | r54, 2fd83bc |
| Pin sides, signal layers, chains | west, east, north; met1 to met4 | check_floorplan passes, pins inside the die | CI |
| CCM block period | <= 22 cycles per 16 bytes | 20.98 | r54, 2fd83bc |
| Decrypted payload rate | >= 80 Mb/s | 377.5 Mb/s | r54, 2fd83bc |
| Mutants | 85% of all, 70% in control | default draw 93% (28 of 30) and 85% (17 of 20) on the RTL and bench of 2fd83bc; on the RTL and bench of main 86.7% (26 of 30) and 85% (17 of 20) under `make ci-signoff` on 99568dd in two of three runs, where the rule set mutant 2 aside, and 83.3% (25 of 30) in the third, which kept it, as did both sign-off runs of r63, so the bar stands in signoff/pending as a 'tool:' row, with mutant 2 proven equivalent by `make check-mutant-proof`; survivors argued in the specification, section 13.5; held-out draws on the bench of 3fec51f 93%, 90%, 87% and 87% of all (runs/mutant_draws.rst) | r54, 2fd83bc; make ci-signoff on 99568dd; r63, 02d84bc; draws on 3fec51f and 6245878 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | r54, 2fd83bc |
| Static IR drop | <= 3% per rail | 0.110% (1.98 mV) on the worse rail at 177.8 mW (tt, workload), with met4 strap pairs at 287.36 um | r54, 2fd83bc |
| RC correlation | 10% median, 20% at the 90th percentile | met on every net over 50 um of r63's final route (not signed off): 6.4% and 14.0% over 24,385 nets, every layer within both bars (met3, the highest, 7.6% and 15.4%); the 1,483 nets over a macro alone give 6.0% and 19.4%, which no bar judges by itself; on r54 5.3% and 12.9% over 19,656 nets (doc/correlation.rst, section 1.2; runs/r54/rc_check_final.txt; runs/r63.rst, section 4) | r63, 02d84bc; r54, 2fd83bc |
| SRAM address and mask pin slew | 0.5 ns, the views' limit for other inputs (sign-off waives the views' 0.04 ns) | met on r63 (RTL of main, not signed off): 0.454 ns at ss at u_pay1.u_macro/addr1[5] in func and shift mode, 0.299 ns at tt and 0.211 ns at ff (runs/r63.rst, section 4); on r62 0.574 ns at ss at u_pay0.u_macro/addr0[4], whose net carried 65 diodes; on r54 0.666 ns at u_pay2.u_macro/addr1[3] behind a buf_6 of the second ECO round (runs/r54/macro_pin_slew.txt) | r63 and r62, 02d84bc; r54, 2fd83bc |
| Stage setup margins | slack shift inside each margin | not met on r63 (not signed off) at the detailed-route stage: 0.467 ns needed against 0.25, five endpoints over (csa_req_event[12] to [15] and u_ccm.round_result[113]); place 0.951 of 1.45, cts 0.692 of 0.85 and route 0.037 of 0.40 ns met (runs/r63.rst, section 4); met on r54 at the third attempt (place 1.45, cts 0.85, route 0.40, routed 0.25 ns): needed 1.283, 0.481, 0.126 and 0.222 ns against sign-off, and 0.522 (cts) and 0.000 (route) against route.odb (doc/correlation.rst, section 4.13) | r63, 02d84bc; r54, 2fd83bc |

`N_STREAMS` is 12, the smallest accepted size, because the first synthesis at 16 streams came to 104,741 cells against the planned 37,000 (runs/r01.rst). The specification carries the corrected size.

## Outline and RTL freeze

The RTL is frozen at 4c53059. Two changes came before it, each from a run: synthesis maps register arrays entry by entry (243bacf), which the rtl check of run r11 called for, and the predictor no longer reads every stream's anchor and event_start in its coming-stream select (4c53059), two of the largest roots of the nets through overflowed routing cells in r11 (runs/r14.rst, runs/r15.rst). At 4c53059 synthesis gives 95,472 cells with 725,571 um2 of cell area (sky130_fd_sc_hd at ss, the eight macros excluded). With its flops replaced by scan flops the netlist has 845,901 um2 of cells, and the eight SRAM macros add 1,901,004 um2. At 48% starting utilization and 1.5:1 the floorplan stage derived the following outline. It is now fixed: flow/settings/floorplan.mk gives it as figures, the floorplan stage stops on any other, the floorplan check holds the die and core to them, and the limits hold the die area to 5,825,400 um2.

| Outline | 1.5:1 at 48% starting utilization, fixed at freeze | die 2,949.98 x 1,974.72 um and core 2,929.74 x 1,952.96 um, held by the floorplan check; 48.0% at the floorplan | r22, e558d2f |
|---|---|---|---|
| Core | 2,929.74 | 1,952.96 | 5,721,665 |
| Die (10.12 um and 10.88 um margins) | 2,949.98 | 1,974.72 | 5,825,385 |

The core width is a whole number of sites (0.46 um) and the height a whole number of rows (2.72 um), so the ratio is 1.5001:1.

Two RTL changes followed the freeze. The APB read-back of the per-stream configuration words selects the stream first for each word position and then the word (isf_regs.sv, read data), where it selected the word within each stream first. A stream's words lie far apart, each beside its readers, so the old order drew every word of a stream together across the middle street. The read value and its cycle are unchanged. Global-route overflow fell from 14,278 to 8,401 tracks with equal timing (runs/r17.rst), and synthesis gives 95,067 cells with 724,726 um2. The bench, coverage and mutant checks pass on it (90% of all and 85% of control mutants).

The second moves the decode of the loop register selects ahead of flops (isf_regs.sv, stream and word selects). One decode of the held access address fed the clock-gate enables and read selects of all 96 words, and in run r22 it started 1,018 failing gate-enable endpoints (-2.94 ns at ss) and the read-back select (-3.06 ns), through about 8.5 ns of wire buffers across the crossbar. The 12 stream and 8 word selects are now decoded from the request as the core takes it and held in flops, so the same 20 nets cross the crossbar as before, each starting at a flop. The write selects are high in the execute cycle exactly when the old decode enabled the word, and the read value and its cycle are unchanged. A flop for each of the 96 words was tried first and withdrawn, because its 96 select nets raised global-route overflow from 1,202 to 10,960 tracks (runs/r26.rst). Synthesis gives 95,209 cells with 725,052 um2 (32 flops more). The bench passes, coverage is 98.1% of lines and 96.2% of branches, and mutants are 90% of all (27 of 30) and 90% of control (18 of 20), with one new survivor (2) argued in the specification, section 13.5.

The third change after the freeze is functional. Read-out back-pressure used to hold a flush, a reload or a slot event whose frame found no room in the frame queue at its source. A frame that completed while its close waited was then sent flushed once its flush, which the lane serves first, found room, and a long stall overflowed the flush queue (the two cases of `make check-stall`, which failed on the frozen RTL). That broke the rule of the Linnet-ISF interface, section 5.2, that back-pressure never changes the frames that are sent. Now every lane operation is decided when the lane takes it, a closed frame without room is held in its stream's record and moved into the queue by a sixth lane source, and only claims that would open a frame of a stream holding one are refused (specification, sections 9.3 and 9.4). The change was reviewed before its RTL (doc/design_review.rst, section 2), the reference model and the Murphi model of the aligner (`make model`, which passes in 4 minutes 37 seconds with seven damaged copies failing) follow it, and ten stall cases hold the design to the model's run with the stall. Synthesis gives 98,703 cells with 750,975 um2 (3,494 cells more, mostly the held frame numbers). The same work brought the claim's room check in the RTL, and the base and completion rules of the specification and the reference model, in line with each other (findings P11 to P13).

The repairs listed at the top of this file are the fourth change after the freeze, also functional. Each changes a rule of the specification or the interface where it must, with the reference model and, for the CIS numbering and the BIS claim rule, the Murphi models (`make model`) following it. Synthesis of 96ab97d gives 109,760 cells in Yosys's count, 11,079 more than the 98,681 of 2fd83bc. On 02d84bc `make check-rdmux` traces 764 undriven read-multiplexer bits, among them those of the header's last-PDU records, whose pipeline pair has no reset. The outline stays fixed.

## Use

The test command is `make ci`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; the model's self-test; the unit testbenches; the flow through scan stitching with its checks; the floorplan check and its damaged cases; the trace of the undriven read-multiplexer bits (`make check-rdmux`) and its damaged logs; the equivalence proof of mutant 2 and its damaged copy (`make check-mutant-proof`); the stamp check (`make check-stamps`) and its damaged cases; the block-name check (`make check-block-names`) and its damaged cases; the DEF splice of the antenna rounds on a small case and its damaged copies (`make check-def-splice`); the GDS antenna check on three small cases, two of which must fail (`make check-antenna-cases`); the gate area of every input pin in the kit copy's LEFs against its layout, where the kit's own cell LEF must fail (`make check-kit-antenna`); `signoff run --early` on the stitched database |
| `make cts`, `make route_global`, `make route`, `make eco`, `make antenna`, `make gds` | Kit set-up, synthesis, floorplan, power grid, global placement, scan stitching, placement with repair, the clock tree, global routing (with no met1 or met3 capacity in the row of each macro's read-port pins, and its repairs while at most `ROUTE_REPAIR_OVERFLOW` tracks overflow), detailed routing, the ECO stage (rounds of extraction, antenna diodes and repair on the routed wires, each followed by a detailed route of the whole block on the kept guides), the antenna rounds (diodes on the nets still over the ratio, whose nets alone are routed again while every other wire is held), and fill with the final views and GDS, in build/linnet_isf |
| `make views` | The hand-off views of the final database in build/linnet_isf: SPEF and a func-mode Liberty model for each corner, each in a session of its own, and the abstract LEF, beside the finish stage's netlist, GDS and func-mode SDC; the constraints of every mode are constraints/linnet_isf.sdc. Figures that rest on the typical-only SRAM views are estimates. Built on r54's final database from a clean checkout, not committed |
| `make check-stamps` | The stage stamps on dummy inputs: a setting reruns only the stages that read it, and damaged stamp rules fail |
| `make check-block-names` | The kit set-up and every stage script's files and settings resolved for a second block (tests/cases/block/second_block) on a scratch copy of the flow, with no Linnet-ISF name in them or in the shared scripts' code; copies with one Linnet-ISF name put back (an SDC path, the kit's macro list, the scan chain plan) must fail |
| `make congestion` | Global-route overflow by street, by band of the middle street and by root signal, with its map; the router's report must add up to the overflow that the stage's log states, and a missing report stands for none only where the log states none (a copy of the log that states one track more must fail) |
| `make signoff` | The flow to GDS, the whole `signoff run`, the scan shift simulation, the four-state reset check, the floorplan check, the read-out stall cases, the SRAM pin slew check and the GDS antenna check, which run whatever the command's verdict (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make check-macro-slew` | The slew at the 168 address and mask pins of the SRAM macros (`addr0`, `addr1`, `wmask0`), whose 0.04 ns limit of the views sign-off waives, held to 0.5 ns at every corner and mode on the extracted final layout; the views' 0.04 ns limit must fail |
| `make check-antenna-gds` | The antenna ratio of every gate on the final GDS against the technology LEF's limits, one metal at a time, so that a diode or driver counts only once a metal at or below the step joins it, with the metal and gates inside the cells and SRAM macros that check_antennas does not see |
| `make rc-fit`, `make rc-check`, `make slack-shift` | Per-layer RC fitted to extraction of the routed block, its correlation check on every net over 50 um of the final route (detours and nets over a macro also shown apart) with a scaled-SPEF case that must fail, and each stage's slack against the finished database (the clock-tree and route stages also against the extracted route.odb) with a stage dump that must fail |
| `make scan-shift`, `make scan-shift-case` | Shifts a pattern through every chain of the stitched netlist, and shows a netlist with two swapped scan inputs failing it |
| `make check-mutant-proof` | The proof by module that mutant 2 of the sign-off's default draw (the ingest's head registers loaded in every cycle) changes no output of the block but the stream table's port-1 address while that port is disabled, with a damaged copy that must fail it |
| `make check-reset-x` | Four-state netlist simulation in which no control output may be unknown after reset, and a damaged netlist that must fail it |
| `make check-floorplan-cases` | Shows the floorplan check failing on each damaged database in tests/cases/floorplan |
| `make check-stall` | Runs the ten read-out stall cases of tests/cases/stall with the signed-off testbench against the reference model's run with the stall (specification, section 13.6) |
| `make model` | The two Murphi models of the aligner and of one CIS direction (needs rumur; outside CI) |
| `make units` | The unit testbenches under tests/unit |
| `make picture` | The placement picture of build/linnet_isf |

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3.11, rumur for `make model`, and the sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`. The kit set-up is built from the PDK at build time, and nothing from it is committed.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Top-level testbench |
| model/ | Python reference model, vector generator and Murphi models |
| tests/ | Unit testbenches, generated vectors, floorplan, read-multiplexer, stall, block-name and antenna cases |
| constraints/ | SDC for the func, shift and flow modes |
| flow/, scripts/ | Flow stages, the technology set-up (flow/tech), block settings (flow/settings), the block's floorplan, blockages, clock trunks and don't-use cells (flow/block), kit set-up and checks |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review and the flow hand-over |
| runs/ | Run table and run records |
