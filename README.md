# Linnet-ISF

Linnet-ISF is the LE Audio isochronous stream follower of a wideband Bluetooth protocol analyzer. It takes the PDUs that the analyzer's 40-channel demodulator bank captures, matches them to the tracked connected and broadcast isochronous streams, predicts each stream's schedule and channel, checks CRC-24, decrypts and authenticates the payloads with AES-CCM, drops retransmitted copies and emits one frame per stream and event on a 64-bit AXI4-Stream. It is one flat block, `linnet_isf`, on sky130hd with eight SRAM macros, a 75 MHz core clock and an APB3 port at 25 MHz. The specification is in doc/.

![Placement of linnet_isf](runs/r10/placement.png)

The picture shows run r10 after global placement at 12 streams: routability-driven at a target density of 0.40, with thin north and south streets, and everything outside the middle street held to 25% while the placer runs, so that the logic stays in the middle street. The SRAM macros are dark grey and the pins black. Registers are coloured by unit: ingest blue, header decision orange, predictor green, CSA#2 red, CCM purple, aligner brown, pool pink, read-out olive, registers cyan. Logic cells lose their unit names in flat synthesis and are light grey.

**The block is not signed off.** The flow runs through placement, the clock tree and global routing. Placement meets the trial target at 12 streams, but global routing of the clock-tree database left 42,003 overflows at 71% of the tracks (run r09), so no detailed route was started. Run r10 holds the outer streets to 25% during placement, which took the overflow of the global placement from 1,596 to 16, but its global route of the clock-tree database still left 47,147 overflows (runs/r10.rst). There is no GDS or whole `signoff run` yet, so there is no pending list from one. The RTL is not frozen.

## Targets and results

The following table compares the specification's targets with the latest measured figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, OCV | 75 MHz (13.333 ns), WNS >= 0 at sign-off | after the clock tree WNS -1.80 ns, TNS -70.6 ns (placement parasitics); the worst path is a configuration word's gate enable, unbuffered to the gate copies | r10, 827ead6 |
| Placed timing, trial target | WNS >= -0.67 ns (5% of the period) | -0.34 ns, TNS -1.72 ns at 12 streams (-0.06 ns and -0.16 ns in r09 without the outer-street limit) | r10, 827ead6 |
| Hold, also at ff | >= 0 | +0.05 ns after the clock tree (placement parasitics, both corners), 253 hold buffers | r10, 827ead6 |
| Global routing | no overflow | 47,147 overflows after the clock tree (68% of met1 to met4), 42,003 in r09; 16 on the global placement with the outer streets held to 25% (probe P) | r10, 827ead6 |
| APB and scan shift clocks | 25 MHz | constrained at 40 ns; early sign-off passes sdc, constrained, exceptions | CI |
| Scan | full scan, 8 chains | 15,750 flops in 7 chains on clk and 1 on pclk, checked by check_floorplan | r09, c6f7b06 |
| Planned size | about 37,000 placed cells | 96,638 cells after synthesis (90,246 without buffers and ties, within the 111,000 ceiling of the size check), 113,144 placed without taps | r09, 596b328 |
| Outline | 1.5:1 at 48% starting utilization | core 2,932.96 x 1,955.68 um, 48.0% | r09, c6f7b06 |
| Pin sides, signal layers, chains | west, east, north; met1 to met4 | check_floorplan passes, pins inside the die | CI |
| CCM block period | <= 22 cycles per 16 bytes | 20.98 | bench, b168f22 |
| Decrypted payload rate | >= 80 Mb/s | 377.5 Mb/s | bench, b168f22 |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30), 85% (17 of 20) | signoff mutants, b168f22 |
| Coverage | 90% of lines and branches | 97.9% of lines, 96.0% of branches | signoff coverage, b168f22 |
| Static IR drop | <= 3% per rail | not run | |
| RC correlation | 10% median, 20% at the 90th percentile | not run (needs a routed database) | |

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
| `make ci` | `signoff run` of lock, design, bench and mutants; the model's self-test; the unit testbenches; the flow through scan stitching with its checks; the floorplan check and its damaged cases; `signoff run --early` on the stitched database |
| `make cts`, `make route` | Kit set-up, synthesis, floorplan, power grid, global placement, scan stitching, placement with repair, the clock tree, and then global and detailed routing, in build/linnet_isf |
| `make signoff` | The flow to GDS, the whole `signoff run`, the scan shift simulation, the four-state reset check and the floorplan check (not yet run to the end) |
| `make rc-fit`, `make rc-check`, `make slack-shift` | Per-layer RC fitted to extraction of the routed block, its correlation check with a scaled-SPEF case that must fail, and each stage's slack against the finished database with a stage dump that must fail (not yet run on a routed database) |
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
