# Linnet-ISF

Linnet-ISF is the LE Audio isochronous stream follower of a wideband Bluetooth protocol analyzer. It takes the PDUs that the analyzer's 40-channel demodulator bank captures, matches them to the tracked connected and broadcast isochronous streams, predicts each stream's schedule and channel, checks CRC-24, decrypts and authenticates the payloads with AES-CCM, drops retransmitted copies and emits one frame per stream and event on a 64-bit AXI4-Stream. It is one flat block, `linnet_isf`, on sky130hd with eight SRAM macros, a 75 MHz core clock and an APB3 port at 25 MHz. The specification is in doc/.

![Routed layout of linnet_isf](runs/r15/layout.png)

The picture shows the GDS of run r15, the frozen RTL to GDS, with met1 blue, met2 red, met3 green, met4 yellow and met5 grey. The eight SRAM macros stand in two rows with the logic in the street between them. Routing is densest in the west half, over the header decision and the predictor, where global routing still overflows.

**The block is not signed off.** Run r15 took the frozen RTL (4c53059) from synthesis to GDS with the committed flow (3718c33) and ran the whole `signoff run`: SIGNOFF FAIL, with 21 checks passed, routing, antenna, drc, lvs, slack, clocks and electrical open in signoff/pending, and rtl failing only because its pending row was stale (the check itself passed and the row is gone). Global routing now leaves 14,278 overflowed tracks (92,333 in r11, most of them the router's own detours after 20 iterations, runs/r14.rst), detailed routing converges to 1,740 violations on 95 nets, the deck finds 2,002 violations and LVS 6 shorts, most of them where 42 nets cross the top macro row. Timing misses by 4.03 ns at ss on functional paths, because no repair runs after global routing while overflow is left, and the scan ports miss their func-mode budgets, which exceed the clock period (a limit that misstates func mode). The scan shift simulation, the four-state reset check and the floorplan check pass on r15's database. A probe that gives the middle street the outer streets' unused height (r16) cut the overflow to 9,993 tracks but lengthened the configuration read-back to -1.87 ns after the clock tree.

## Targets and results

The following table compares the specification's targets with the latest measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, OCV | 75 MHz (13.333 ns), WNS >= 0 at sign-off | sign-off WNS -4.03 ns on functional paths (876 endpoints; no repair after global routing while overflow is left), -5.41 ns on scan_in and -10.66 ns on scan_out in func mode, whose budgets exceed the period; +0.06 ns and TNS 0 after the clock tree (placement parasitics) | r15, 3718c33 |
| Placed timing, trial target | WNS >= -0.67 ns (5% of the period) | +0.11 ns, TNS 0 at 12 streams | r15, 3718c33 |
| Hold, also at ff | >= 0 | sign-off +0.032 ns at ss and -0.052 ns at ff on a scan path in func mode; shift mode misses removal at the core reset synchronizer by 0.73 ns and recovery at the abort flag by 12.61 ns; +0.05 ns after the clock tree, 74 hold buffers | r15, 3718c33 |
| Global routing | no overflow | 14,278 overflowed tracks after the clock tree (60.9% of met1 to met4), most of them in the middle street west of x = 1,480 um | r15, 3718c33 |
| Detailed routing, DRC, LVS | clean | 1,740 router violations on 95 nets (1,772 markers in sign-off), 2,002 deck violations, 1,881 antenna nets, 6 LVS shorts and 10,649 wire faults at the SRAMs, most of them where 42 nets cross the top macro row | r15, 3718c33 |
| APB and scan shift clocks | 25 MHz | constrained at 40 ns; sign-off passes sdc, constrained, exceptions | r15, 3718c33 |
| Scan | full scan, 8 chains | 15,748 flops in 7 chains of 2,237 or 2,238 on clk and 1 of 88 on pclk; the shift simulation passes on the final netlist | r15, 3718c33 |
| Planned size | about 37,000 placed cells | 95,472 cells after synthesis (89,173 without buffers and ties, within the 111,000 ceiling of the size check), 114,297 placed without fill and taps | r15, 4c53059 |
| Outline | 1.5:1 at 48% starting utilization | core 2,929.74 x 1,952.96 um, 48.0% at the floorplan, 55.1% at sign-off | r15, 4c53059 |
| Pin sides, signal layers, chains | west, east, north; met1 to met4 | check_floorplan passes, pins inside the die | CI |
| CCM block period | <= 22 cycles per 16 bytes | 20.98 | r15, 4c53059 |
| Decrypted payload rate | >= 80 Mb/s | 377.5 Mb/s | r15, 4c53059 |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30), 90% (18 of 20); four survivors argued in the specification, section 13.5 | signoff run of mutants, 8afd0c9 |
| Coverage | 90% of lines and branches | 97.9% of lines, 96.0% of branches | r15, 4c53059 |
| Static IR drop | <= 3% per rail | 0.068% (1.23 mV) on vccd1 and 0.061% on vssd1 at 184.8 mW (tt, workload), fed at every met5 block pin | r15, 3718c33 |
| RC correlation | 10% median, 20% at the 90th percentile | fitted per-layer RC 6.3% and 13.9% on 27,668 nets over 50 um of r15's route (1,740 violations left); the kit's values miss on met1 and met4 | r15, 3718c33 |
| Stage setup margins | slack shift inside each margin | not derived: the route stage's median shift is +0.07 ns, but 70 of the 200 worst endpoints move by more than its 0.2 ns margin (up to 12.16 ns) on nets that global routing detours | r15, 3718c33 |

`N_STREAMS` is 12, the smallest accepted size, because the first synthesis at 16 streams came to 104,741 cells against the planned 37,000 (runs/r01.rst). The specification carries the corrected size.

## Outline and RTL freeze

The RTL is frozen at 4c53059. Two changes came before it, each from a run: synthesis maps register arrays entry by entry (243bacf), which the rtl check of run r11 called for, and the predictor no longer reads every stream's anchor and event_start in its coming-stream select (4c53059), two of the largest roots of the nets through overflowed routing cells in r11 (runs/r14.rst, runs/r15.rst). At 4c53059 synthesis gives 95,472 cells with 725,571 um2 of cell area (sky130_fd_sc_hd at ss, the eight macros excluded). With its flops replaced by scan flops the netlist has 845,901 um2 of cells, and the eight SRAM macros add 1,901,004 um2. At 48% starting utilization and 1.5:1 the floorplan stage derived the following outline. It is now fixed: flow/settings/floorplan.mk gives it as figures, the floorplan stage stops on any other, the floorplan check holds the die and core to them, and the limits hold the die area to 5,825,400 um2.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 2,929.74 | 1,952.96 | 5,721,665 |
| Die (10.12 um and 10.88 um margins) | 2,949.98 | 1,974.72 | 5,825,385 |

The core width is a whole number of sites (0.46 um) and the height a whole number of rows (2.72 um), so the ratio is 1.5001:1.

One RTL change followed the freeze. The APB read-back of the per-stream configuration words selects the stream first for each word position and then the word (isf_regs.sv, read data), where it selected the word within each stream first. A stream's words lie far apart, each beside its readers, so the old order drew every word of a stream together across the middle street. The read value and its cycle are unchanged. Global-route overflow fell from 14,278 to 8,401 tracks with equal timing (runs/r17.rst), and synthesis gives 95,067 cells with 724,726 um2. The bench, coverage and mutant checks pass on it (90% of all and 85% of control mutants).

## Use

The test command is `make ci`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; the model's self-test; the unit testbenches; the flow through scan stitching with its checks; the floorplan check and its damaged cases; the trace of the undriven read-multiplexer bits (`make check-rdmux`) and its damaged logs; `signoff run --early` on the stitched database |
| `make cts`, `make route_global`, `make route`, `make gds` | Kit set-up, synthesis, floorplan, power grid, global placement, scan stitching, placement with repair, the clock tree, global routing with its repairs, detailed routing, and fill with the final views and GDS, in build/linnet_isf |
| `make congestion` | Global-route overflow by street, by band of the middle street and by root signal, with its map |
| `make signoff` | The flow to GDS, the whole `signoff run`, the scan shift simulation, the four-state reset check, the floorplan check and the read-out stall cases, which run whatever the command's verdict (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make rc-fit`, `make rc-check`, `make slack-shift` | Per-layer RC fitted to extraction of the routed block, its correlation check with a scaled-SPEF case that must fail, and each stage's slack against the finished database with a stage dump that must fail |
| `make scan-shift`, `make scan-shift-case` | Shifts a pattern through every chain of the stitched netlist, and shows a netlist with two swapped scan inputs failing it |
| `make check-reset-x` | Four-state netlist simulation in which no control output may be unknown after reset, and a damaged netlist that must fail it |
| `make check-floorplan-cases` | Shows the floorplan check failing on each damaged database in tests/cases/floorplan |
| `make check-stall` | Runs the two read-out stall cases of tests/cases/stall, which the design fails today (specification, section 14; known misses) |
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
| tests/ | Unit testbenches, generated vectors, floorplan, read-multiplexer and stall cases |
| constraints/ | SDC for the func, shift and flow modes |
| flow/, scripts/ | Flow stages, the technology set-up (flow/tech), block settings (flow/settings), kit set-up and checks |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review and the flow hand-over |
| runs/ | Run table and run records |
