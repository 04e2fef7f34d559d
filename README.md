# Linnet-ISF

Linnet-ISF is the LE Audio isochronous stream follower of a wideband Bluetooth protocol analyzer. It takes the PDUs that the analyzer's 40-channel demodulator bank captures, matches them to the tracked connected and broadcast isochronous streams, predicts each stream's schedule and channel, checks CRC-24, decrypts and authenticates the payloads with AES-CCM, drops retransmitted copies and emits one frame per stream and event on a 64-bit AXI4-Stream. It is one flat block, `linnet_isf`, on sky130hd with eight SRAM macros, a 75 MHz core clock and an APB3 port at 25 MHz. The specification is in doc/.

![Routed layout of linnet_isf](runs/r11/layout.png)

The picture shows the GDS of run r11, the first pass to GDS, with met1 blue, met2 red, met3 green, met4 yellow and met5 grey. The eight SRAM macros stand in two rows with the logic in the street between them. Routing is densest in the west half, over the header decision and the predictor, where global routing overflowed.

**The block is not signed off.** The flow runs from the RTL to GDS, and run r11 ran the whole `signoff run` on the result: SIGNOFF FAIL, with 21 checks passed and rtl, routing, antenna, drc, lvs, slack, clocks and electrical failed. Each failed check now has a row in signoff/pending with its figure and cause. Global routing of the clock-tree database leaves 92,333 overflowed tracks west of x = 1,480 um, detailed routing was capped at 5 iterations and left 32,174 router markers and 29,973 deck violations, and the nets that detour around the overflow give a setup slack of -19.23 ns at ss. 44% of the nets through overflowed routing cells carry a few signals that the RTL broadcasts across the header decision and the predictor (runs/r11.rst), and two probes, a lower placement density over the header decision and a binary stream index in the predictor, made the overflow worse (r12, r13). The RTL is not frozen.

## Targets and results

The following table compares the specification's targets with the latest measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, OCV | 75 MHz (13.333 ns), WNS >= 0 at sign-off | sign-off WNS -19.23 ns, 2,578 endpoints, on wires that detour around overflow; +0.07 ns and TNS 0 after the clock tree (placement parasitics) | r11, 20b21e5 |
| Placed timing, trial target | WNS >= -0.67 ns (5% of the period) | -0.34 ns, TNS -1.72 ns at 12 streams (-0.06 ns and -0.16 ns in r09 without the outer-street limit) | r10, 827ead6 |
| Hold, also at ff | >= 0 | sign-off -0.74 ns at ss and -0.34 ns at ff on scan inputs, -1.26 ns removal in shift mode; +0.05 ns after the clock tree, 56 hold buffers | r11, 20b21e5 |
| Global routing | no overflow | 92,333 overflowed tracks after the clock tree (70.6% of met1 to met4), all west of x = 1,480 um | r11, 20b21e5 |
| Detailed routing, DRC, LVS | clean | 32,174 router markers, 29,973 deck violations, 2,101 antenna nets, 270 LVS shorts | r11, 20b21e5 |
| APB and scan shift clocks | 25 MHz | constrained at 40 ns; sign-off passes sdc, constrained, exceptions | r11, 20b21e5 |
| Scan | full scan, 8 chains | 15,750 flops in 7 chains on clk and 1 on pclk; the shift simulation passes on the final netlist | r11, 20b21e5 |
| Planned size | about 37,000 placed cells | 96,638 cells after synthesis (90,246 without buffers and ties, within the 111,000 ceiling of the size check), 117,574 placed without fill and taps | r11, 596b328 |
| Outline | 1.5:1 at 48% starting utilization | core 2,932.96 x 1,955.68 um, 48.0% at the floorplan, 55.6% at sign-off | r11, 20b21e5 |
| Pin sides, signal layers, chains | west, east, north; met1 to met4 | check_floorplan passes, pins inside the die | CI |
| CCM block period | <= 22 cycles per 16 bytes | 20.98 | bench, b168f22 |
| Decrypted payload rate | >= 80 Mb/s | 377.5 Mb/s | bench, b168f22 |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30), 85% (17 of 20) | signoff mutants, b168f22 |
| Coverage | 90% of lines and branches | 97.9% of lines, 96.0% of branches | r11, 596b328 |
| Static IR drop | <= 3% per rail | 0.061% (1.1 mV) on each rail at 191 mW (tt, workload), fed at every met5 block pin | r11, 20b21e5 |
| RC correlation | 10% median, 20% at the 90th percentile | fitted per-layer RC 6.9% and 13.9% on 27,336 nets over 50 um (kit values miss on met1, met3, met4); fitted on a route with violations | r11, 20b21e5 |
| Stage setup margins | slack shift inside each margin | not derived: the clock-tree stage saw 14.6 ns more slack than sign-off at the median | r11, 20b21e5 |

`N_STREAMS` is 12, the smallest accepted size, because the first synthesis at 16 streams came to 104,741 cells against the planned 37,000 (runs/r01.rst). The specification carries the corrected size.

## Outline and RTL freeze

The RTL is not frozen yet. Run r11 traced 44% of the nets that cross overflowed routing cells to eight groups of signals that the RTL broadcasts across the header decision and the predictor (runs/r11.rst), which calls for an RTL change first. At the current RTL (596b328) synthesis gives 96,638 cells with 731,764 um2 of cell area (sky130_fd_sc_hd at ss, macros excluded). With its flops replaced by scan flops the netlist has 852,103 um2 of cells, and the eight SRAM macros add 1,901,004 um2. At 48% starting utilization and 1.5:1 the floorplan stage derives the following outline, which will be fixed at the freeze.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 2,932.96 | 1,955.68 | 5,735,931 |
| Die (10.12 um and 10.88 um margins) | 2,953.20 | 1,977.44 | 5,839,776 |

The core width is a whole number of sites (0.46 um) and the height a whole number of rows (2.72 um), so the ratio is 1.4997:1.

## Use

The test command is `make ci`, which CI runs through `.ci/run`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; the model's self-test; the unit testbenches; the flow through scan stitching with its checks; the floorplan check and its damaged cases; `signoff run --early` on the stitched database |
| `make cts`, `make route_global`, `make route`, `make gds` | Kit set-up, synthesis, floorplan, power grid, global placement, scan stitching, placement with repair, the clock tree, global routing with its repairs, detailed routing, and fill with the final views and GDS, in build/linnet_isf |
| `make congestion` | Global-route overflow by street, by band of the middle street and by root signal, with its map |
| `make signoff` | The flow to GDS, the whole `signoff run`, the scan shift simulation, the four-state reset check and the floorplan check, which run whatever the command's verdict (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make rc-fit`, `make rc-check`, `make slack-shift` | Per-layer RC fitted to extraction of the routed block, its correlation check with a scaled-SPEF case that must fail, and each stage's slack against the finished database with a stage dump that must fail |
| `make scan-shift`, `make scan-shift-case` | Shifts a pattern through every chain of the stitched netlist, and shows a netlist with two swapped scan inputs failing it |
| `make check-reset-x` | Four-state netlist simulation in which no control output may be unknown after reset, and a damaged netlist that must fail it |
| `make check-floorplan-cases` | Shows the floorplan check failing on each damaged database in tests/cases/floorplan |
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
| tests/ | Unit testbenches, generated vectors and floorplan cases |
| constraints/ | SDC for the func, shift and flow modes |
| flow/, scripts/ | Flow stages, kit set-up and checks |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | Run table and run records |
