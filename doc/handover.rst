Linnet-ISF flow hand-over
=========================

1 Design
--------

The flow takes a flat sky130hd block with SRAM macros from RTL to GDS and hand-off views. Yosys and OpenROAD run the stages under make. Each stage reads the database of the one before it from build/<design>, and it reruns only when the content of one of its inputs changes (flow/stamp.py). The stages are listed in the following table.

================  ================================  =====================================================================
Target            Script                            Work
================  ================================  =====================================================================
``kit``           scripts/kit/\*.py                 Run-time views of the block's macros, cell lists and per-layer RC from
                                                    the installed PDK
``synth``         flow/synth.tcl                    Synthesis to sky130_fd_sc_hd at the slow corner
``floorplan``     flow/floorplan.py                 Scan replacement, outline, the block's macro plan and blockages, rows,
                                                    taps, pins on the block's edges
``pdn``           flow/pdn.tcl                      met1 rails, met4 strap pairs, met5 straps, SRAM rings
``global``        flow/global.tcl                   Ties, removal of the synthesis buffers, the block's partial blockages,
                                                    global placement, legalization
``scan``          flow/scan_chains.py               Scan chains of ``SCAN_CHAIN_CLOCKS`` stitched in placement order
``place``         flow/place.tcl,                   Clock-gate copies, port buffers, fanout trees, driver buffers of long
                  flow/clock_gates.tcl              nets from macros and registers, electrical and setup repair,
                                                    detailed placement
``cts``           flow/cts.tcl                      The block's clock trunks, clock tree, setup and hold repair
``route_global``  flow/route_global.tcl,            Global route, then repair and antennas while the overflow stays small
                  flow/route_adjust.tcl             (capacities: layer adjustments and no through routes in macro pin rows)
``route``         flow/route.tcl                    Detailed route
``eco``           flow/eco.tcl, flow/extract.tcl    Rounds of OpenRCX extraction, antenna diodes, clock buffers for slow
                                                    clock pins, repair, a buffer halfway along each net still over a
                                                    limit, legalization of new cells and a detailed route of the whole
                                                    block on the kept guides
``antenna``       flow/antenna.tcl,                 Rounds of diodes by the routed wires of the nets over the antenna
                  flow/def_splice.py                ratio, with only their nets routed again while every other routed
                                                    net is held as a special net in a session read from DEF; the
                                                    routed nets spliced back into the DEF and the global-connect rules
                                                    and guides restored
``finish``        flow/finish.tcl                   Fill on the antenna stage's database, final database, DEF,
                                                    netlists and SDC
``gds``           flow/stream_gds.py                GDS with the kit's cell and SRAM layouts
``views``         flow/extract.tcl, flow/views.tcl  OpenRCX SPEF and a Liberty model per corner, abstract LEF
================  ================================  =====================================================================

2 Settings files
----------------

Each setting reaches the stage scripts as an exported make variable. The Makefile includes flow/settings.mk, which belongs to the block. It names the design, the block folder and the sign-off configuration, includes the technology file flow/tech/sky130hd.mk and then the block's stage files. A stage file that sets a technology variable again replaces its value for that block, and the technology file and the kit scripts stay unchanged. Includes must name a literal path, because the floorplan check (scripts/check_floorplan.py) reads the same files and follows their include lines.

The settings files are listed in the following table.

==========================  ===============================================================
File                        Contents
==========================  ===============================================================
flow/tech/sky130hd.mk       Technology set-up (section 3)
flow/settings.mk            Design name, threads, block folder, sign-off configuration and include order
flow/settings/floorplan.mk  Outline, macro rows, streets, channels, pins, supplies, met4 straps
flow/settings/place.mk      Target density, routability mode and outer-street density
flow/settings/scan.mk       Clock port of each scan chain
flow/settings/cts.mk        Macro clustering and clock-gate copies
flow/settings/route.mk      Router iterations, congestion policy, antenna rounds, view mode
==========================  ===============================================================

A stage reruns when its stamp (build/<design>/<stage>.inputs, or build/kit/kit.inputs for the kit) changes, and flow/stamp.py rewrites a stamp only when its text changes. The stamp holds a SHA-256 digest of every input file named in the stage's rule, of the scripts named after ``--scan`` and every file that they source or read as SDC, and of the value of every setting that these scripts read. A setting that only the make recipe reads is named after ``--env`` (the corners of the ECO stage's extraction loop, and the PDK and kit paths of the kit). ``THREADS`` is left out of every stamp. An edit to a settings file therefore reruns only the stages that read a changed value, and the stages after them once their input database changes. The script forms that the scan recognizes are given in the following table.

========  ====================================================================================================
Language  Forms
========  ====================================================================================================
Tcl       ``$::env(NAME)``, ``$env(NAME)``, ``info exists ::env(NAME)``, ``[set ::env(NAME)]``, and Tcl in
          Python strings. ``set ::env(NAME) value`` and ``unset ::env(NAME)`` are writes and not stamped.
Python    ``os.environ["NAME"]``, ``os.environ.get("NAME")``, ``"NAME" in os.environ``, ``os.getenv("NAME")``,
          also through ``from os import environ`` and aliases such as ``env = os.environ``
========  ====================================================================================================

Any other use of the environment in a scanned script stops make with the file and line, and so does a ``source`` or ``read_sdc`` whose path is not a literal path or an environment value. A script that needs a computed setting name must be rewritten with literal names. The scan follows only ``source`` and ``read_sdc``, so the block folder's floorplan.py, which flow/floorplan.py loads as a Python module, is named after ``--scan`` in the floorplan rule. ``make check-stamps`` runs the stamp rules on a scratch copy of the flow with dummy databases, and damaged copies of it must fail.

3 Technology settings
---------------------

The values of flow/tech/sky130hd.mk and their sources are given in the following table. Several are technology choices that Linnet-ISF's runs tuned, and for these the run is named. A commit is named where no run record covers the choice.

=============================================  ==========================================  ===============================================================
Settings                                       Value                                       Source
=============================================  ==========================================  ===============================================================
``KIT_DIR``, ``KIT_RC_RULES``                  build/kit, OpenRCX max rules of sky130A     PDK. The views stage extracts ss with the same rules.
``CORNER_SLOW``, ``CORNER_FAST``               ss_100C_1v60, ff_n40C_1v95                  Setup and hold corners of the block's timing targets
``SIGNAL_LAYERS``, ``CLOCK_LAYERS``            met1-met4, met3-met4                        met5 is kept for power (Linnet-ISF integration notes,
                                                                                           section 2). The floorplan check holds signals to met4.
``SIGNAL_WIRE_LAYERS``, ``CLOCK_WIRE_LAYERS``  met2 met3, met3 met4                        First flow (d4fedc4), not derived
``SYNTH_ABC_*``                                Delay mapping, buf_2 driver, 10 fF load     First flow (d4fedc4). No run compares another recipe.
``TAP_DISTANCE_UM``, ``RAIL_WIDTH_UM``         14 um, 0.48 um                              Tap spacing and rail width of sky130_fd_sc_hd. Sign-off
                                                                                           found taps within 13.8 um (r11).
``STRAP4_WIDTH_UM``, ``STRAP5_*``              1.6 and 3.2 um wide, met5 at 54.4 um        First flow (d4fedc4). The met4 strap pitch, spacing and
                                                                                           offset are the block's (section 5).
``*_SETUP_MARGIN``                             1.45, 0.85 and 0.40 ns                      Place, clock tree and route. Derived on r50 and r52 (section 5.2).
``*_SLEW_MARGIN``, ``*_CAP_MARGIN``            20% at place and route                      First flow (d4fedc4), not derived. Sign-off of r15 found
                                                                                           773 slew and 167 capacitance misses at ss.
``HOLD_MARGIN``                                0.05 ns                                     Not derived. Sign-off hold of r15 was +0.032 ns at ss and
                                                                                           -0.052 ns at ff.
``FANOUT_*``                                   buf_4, above 128 sinks, groups of 24        Tuned on Linnet-ISF (r05). The placement repair went from
                                                                                           stalled after 68 minutes to 73 s.
``PORT_BUFFER``                                buf_4                                       One buffer at each port (sign-off's electrical check
                                                                                           names a port that meets logic with no buffer). Not derived.
``DRIVER_BUFFER``, ``DRIVER_BUFFER_SPAN_UM``   buf_8, pins over 200 um                     A buffer at the driver of each long net from a macro or a
                                                                                           register before the place repair, whose wire steps follow
                                                                                           the net's own driver (probe r33). Span not derived.
``TIE_SEPARATION_UM``                          10 um                                       First flow (d4fedc4), not derived
``CTS_ROOT_BUFFER``, ``CTS_BUFFERS``           clkbuf_16, clkbuf_4 to clkbuf_16            Tuned on Linnet-ISF (r06). clkbuf_1 stages gave 4.3 ns slews.
``CTS_CLUSTER_*``                              20 sinks within 60 um                       Clock-tree settings (9f990e6), not derived
``CTS_GATE_CELL``                              sdlclkp_4                                   Tuned on Linnet-ISF (317c0f4). The smallest gate took 1.1 ns
                                                                                           to drive its branch.
``CTS_GATE_GROUP``, ``CTS_GATE_SPAN_UM``       6 registers within 100 um                   Clock slew at tt on r15: 8 to 10 registers over 80 to 120 um
                                                                                           gave 157 to 200 ps, at most 7 under 141 ps
``ROUTE_LAYER_ADJUSTMENT``                     met1 0.45, met2 0.35, met3 and met4 0.10    Pin-access reserve (9f990e6). All global routes from r07 on
                                                                                           used it, and no run varied it.
``ROUTE_PIN_ROW_LAYERS``                       met1 met3                                   No capacity on these layers in the routing-cell row of each
                                                                                           macro's read-port pins (flow/route_adjust.tcl), so that no net
                                                                                           runs along the row and takes the track that the router adds
                                                                                           for a pin's own net. Derived from the 2 overflowed tracks of
                                                                                           r44 (run r48).
``ECO_SETUP_MARGIN``, ``ECO_*_MARGIN``         0.25 ns, 5%, 5%                             The setup margin covers the detailed route's shift to
                                                                                           sign-off, derived on r50 and r52 (section 5.2). The others
                                                                                           are not derived.
``ANTENNA_DIODE_CELL``                         diode_2                                     Route settings (9f990e6)
``ANTENNA_ITERATIONS``                         5                                           Route settings (9f990e6), not derived. Used at the global
                                                                                           route and in each antenna round. One round on r61's route
                                                                                           left 55 of 230 nets over the ratio (runs/r61.rst).
``ANTENNA_RATIO_MARGIN``                       30%                                         As ``ANTENNA_ITERATIONS``
``ANTENNA_PIN_BUFFER``                         buf_8                                       A buffer by each SRAM input and scan data input over the
                                                                                           ratio in an antenna round. Its input has twelve times the
                                                                                           SRAM pin's gate area of the kit copy. Not derived.
``ANTENNA_BUFFERED_PINS``                      SCD                                         The cell inputs that get such a buffer. The scan data path
                                                                                           is timed in shift mode only, at 40 ns.
``ANTENNA_PIN_DIODE_UM``                       5 um                                        A diode by each other cell input over the ratio that the
                                                                                           repair left with none this near. Not derived.
``ANTENNA_BUFFER_DIODES``                      1                                           An SRAM input whose net carries this many diodes from the
                                                                                           earlier repairs gets the buffer too, and the net loses
                                                                                           them. Not derived.
``GDS_LAYER_MAP``, ``RCX_*``                   KLayout map and OpenRCX rules of sky130A    PDK. ss takes the max rules, tt the nominal and ff the min.
=============================================  ==========================================  ===============================================================

4 Kit set-up
------------

``make kit`` builds build/kit from ``$PDK_ROOT`` at build time, and nothing of it is committed. The scripts copy the kit's views and only tighten them, as the following table shows.

=============  =============  ==========================================================================================
Script         Output         Contents
=============  =============  ==========================================================================================
kit_views.py   views.tcl      Copies of sky130_fd_sc_hd (nominal technology LEF, LEF, GDS, ss, tt and ff Liberty) and of
                              the SRAM macros that design.json lists. The diode pin of diode_2 loses its antenna gate
                              area, because its layout has no poly and check_antennas would count each diode as gate
                              oxide. Each SRAM input pin gets an antenna gate area of 0.06 um2, because the OpenRAM
                              LEFs state none. The typical SRAM Liberty
                              view stands in for each corner under its own library name, and its 0.04 ns limit on the
                              address and mask pins is raised to the view's default of 0.5 ns (Linnet-ISF design
                              review, F1).
abutment.py    abutment.txt   Cells dropped because their NPC comes closer than 0.27 um (npc.2) to the NPC of a cell
                              that can abut them. The script checks every pair of cells of the kit's GDS side by side,
                              takes the pairs of a cell that every stage pads (``KIT_PADDED_CELLS``, the tie cell) as
                              covered, and drops first a cell that breaks the rule beside a fill, decap or tap cell
                              (``KIT_FIXED_CELLS``), then the cell in most remaining pairs. For sky130_fd_sc_hd it drops
                              and2_0 (13 pairs), which gave run r50 its one deck DRC marker. r52 has none.
cell_lists.py  cells.tcl      Don't-use patterns with their reasons (the probe cells, the cells of abutment.txt, and the
                              block's own patterns from dont_use.txt of the block folder), cells kept from synthesis,
                              clock buffers and inverters, hold-fix buffers, tie, tap, fill and decap cells. The script
                              stops when a pattern matches no cell.
layer_rc.py    rc.tcl         Per-layer RC from ``KIT_RC_RULES`` for a minimum-width wire with neighbours at one pitch
                              and the layers above and below filled, the heaviest context of the rules. Via resistance
                              comes from the technology LEF.
=============  =============  ==========================================================================================

5 Open figures
--------------

5.1 Per-layer RC
~~~~~~~~~~~~~~~~

Every stage estimates parasitics with rc.tcl of the kit and then with flow/rc_layers.tcl, which replaces the values of met1 to met4. flow/rc_layers.tcl holds the table that ``make rc-fit`` fitted on the detailed route of r48, the first route after a global route without overflow, on 13,081 nets over 50 um that neither detour nor cross a macro. The bars are 10% at the median and 20% at the 90th percentile. The kit's values and the fit are compared on that route in the following table (Linnet-ISF RC correlation and stage margins, section 2).

=====  ===========  ============  ===========  ============  =====================  =====================
Layer  Kit C        Kit R         Fitted C     Fitted R      Kit error              Fitted error
       (fF/um)      (ohm/um)      (fF/um)      (ohm/um)      (median, 90th)         (median, 90th)
=====  ===========  ============  ===========  ============  =====================  =====================
met1   0.2193       1.6647        0.1825       1.6985        18.8%, 33.5% (fails)   5.6%, 14.2%
met2   0.1875       1.6647        0.1746       1.6885        6.5%, 20.6% (fails)    5.5%, 14.2%
met3   0.2392       0.2322        0.2260       0.2370        6.2%, 20.0% (fails)    6.9%, 15.9%
met4   0.1914       0.2322        0.1896       0.2357        5.6%, 12.7%            5.7%, 12.5%
=====  ===========  ============  ===========  ============  =====================  =====================

The fit that it replaced, made on r15's route, passed on the routes of r27 and r30 and missed the 20% bar at the 90th percentile on later ones (r48: 20.9%, met2 and met3 over). On the routes of r50, r52 and r54, the first whole runs whose stages use it, it meets both bars, and on every net over 50 um of r54's final route it gives 5.3% at the median and 12.9% at the 90th percentile over 19,656 nets, every layer within both. The table rests on the wiring of Linnet-ISF. A new block runs ``make rc-fit`` and ``make rc-check`` on its first routed database.

5.2 Stage margins
~~~~~~~~~~~~~~~~~

The setup margin of each stage covers the largest slack shift among the 200 worst endpoints. The place stage is compared with sign-off, and the clock-tree and route stages with sign-off and with the extraction of route.odb, which times their netlist before the ECO stage. The detailed route (the extraction of route.odb) is compared with sign-off and held to the ECO stage's margin. The margins derived on r48 missed on r50, and those derived on r50, with the clock-gate copies created in the place stage, missed on r52 at the place stage (1.129 ns needed) and the route stage (0.174 ns). The largest shifts moved by up to 0.27 ns between the two runs, so the margins are now the largest needed figure of r50 and r52 plus the difference between the two, rounded up to a multiple of 0.05 ns, as the following table shows (Linnet-ISF RC correlation and stage margins, section 4.13).

==========  ======================  ================  ======  ==========================================
Stage       Setting                 Needed, r50, r52  Margin  Largest shift on r52
==========  ======================  ================  ======  ==========================================
Place       ``PLACE_SETUP_MARGIN``  0.856, 1.129      1.45    ``u_predictor.priming[10]``
Clock tree  ``CTS_SETUP_MARGIN``    0.681, 0.544      0.85    ``csa_req_event[2]``
Route       ``ROUTE_SETUP_MARGIN``  0.075, 0.195      0.40    ``csa_req_event[2]``
Routed      ``ECO_SETUP_MARGIN``    0.107, 0.173      0.25    ``csa_req_event[2]``
==========  ======================  ================  ======  ==========================================

Run r54 confirmed them: it needed 1.283, 0.481, 0.126 and 0.222 ns. A new block derives its own margins from its first two whole runs. No run has measured the slew, capacitance and hold margins.

6 What a new block supplies
---------------------------

A new block supplies the items in the following table. It reuses flow/tech/sky130hd.mk, scripts/kit/, the flow rules of the Makefile and the stage scripts without an edit.

======================  ==================================  =======================================================================
Item                    File                                Contents
======================  ==================================  =======================================================================
Design description      design.json                         Top, RTL files, clocks, resets, bench, macros and platform. The flow
                                                            reads its one SDC file from ``flow.sdc``, the SRAM macros of the kit
                                                            from ``macros`` and the asynchronous resets that the constraint
                                                            check exempts from ``reset`` and ``more_resets``.
RTL                     rtl/                                The block's sources. The top carries the flow's scan ports
                                                            ``scan_en``, ``scan_in[i]`` and ``scan_out[i]`` for each chain i, and
                                                            each ``scan_out`` is tied off until the scan stage stitches it.
Constraints             the SDC file of design.json         The func, shift and flow modes selected by ``SIGNOFF_MODE``, port
                        (constraints/<design>.sdc)          budgets from the mean clock arrival (``at_mean_arrival``), and the
                                                            derates (5% on-chip, 10% on the typical-only SRAM views)
Block settings          flow/settings.mk, flow/settings/    The variables of the third table
Block folder            the folder of ``BLOCK_DIR``         The block's floorplan, placement blockages, clock trunks and
                        (flow/block/)                       don't-use patterns (second table)
Sign-off configuration  the file of ``SIGNOFF_CONFIG``      Modes, macros with their run-time LEFs, macro-pin limits, with the
                        (signoff/<design>.toml)             limits and pending files beside it
Block checks            scripts/check_floorplan.py,         Linnet-ISF's pin edges, macro rows, channels and eight chains, the
                        scripts/scan_shift.py with          explained read-multiplexer warnings and the unit colours of the
                        tb/scan_shift_tb.sv,                placement picture. A new block replaces these checks or leaves
                        scripts/trace_rdmux.py,             their targets unused.
                        scripts/placement_picture.py
======================  ==================================  =======================================================================

The stage scripts call the files of the block folder as given in the following table. The floorplan functions share one namespace (``stage``) that carries the database, the outline, the site and row sizes, and the lines that the plan adds to the floorplan report (``report_lines``).

============  ==============================  ==========================================================================
File          Called by                       Contents
============  ==============================  ==========================================================================
floorplan.py  flow/floorplan.py, as a module  ``macros(stage)`` returns every macro instance by name. ``place_macros``
                                              places and fixes the macros and returns the boxes, beyond each macro's
                                              ``MACRO_HALO_UM``, in which no row is built. ``add_blockages`` adds the
                                              floorplan's blockages. ``pin_edges(stage, ports)`` returns groups of
                                              port names, layer, edge (west, east or north) and centre, holding every
                                              port exactly once.
global.tcl    flow/global.tcl, sourced        Partial blockages (``create_blockage -max_density``) for global
              before global placement         placement, which the stage removes before legalization
cts.tcl       flow/cts.tcl, sourced after     One ``make_trunk`` call for each clock port, whose root net is appended
              the definition of make_trunk    to ``clock_root_nets``, the nets that get a tree
dont_use.txt  scripts/kit/cell_lists.py       One don't-use pattern (without the sky130_fd_sc_hd\_\_ prefix) and its
                                              reason a line
============  ==============================  ==========================================================================

The block settings and the Linnet-ISF runs that set them are given in the following table. ``DESIGN``, ``THREADS``, ``BLOCK_DIR`` and ``SIGNOFF_CONFIG`` stay in flow/settings.mk. Only Linnet-ISF's block folder reads ``MACRO_ROW_*``, ``STREET_SHARE_*``, ``EDGE_GAP_UM``, ``CHANNEL_TRACK_USE``, ``MACRO_GCELL_INSET_UM``, ``BLOCKAGE_DEPTH_UM``, ``PIN_LAYER_*``, ``PLACE_CROSSBAR_*`` and ``PLACE_OUTER_DENSITY``, so a new block sets them only if its own folder reads them.

==============  ===========================================================  =================================================
File            Settings                                                     Set for Linnet-ISF by
==============  ===========================================================  =================================================
settings.mk     ``BLOCK_DIR``, ``SIGNOFF_CONFIG``                            flow/block and signoff/linnet_isf.toml
floorplan.mk    ``CORE_*``, ``DIE_*``                                        RTL freeze (4c53059), 48% at 1.5:1
floorplan.mk    ``MACRO_ROW_TOP``, ``MACRO_ROW_BOTTOM``                      Linnet-ISF specification, section 2
floorplan.mk    ``MACRO_HALO_UM``                                            Design review F3
floorplan.mk    ``STREET_SHARE_*``, ``EDGE_GAP_UM``                          r09 and design review F2. r16 and r18 tried
                                                                             street shares of 0.04.
floorplan.mk    ``MACRO_GCELL_INSET_UM``                                     r09 (c6f7b06) and design review F6
floorplan.mk    ``CHANNEL_*``, ``BLOCKAGE_DEPTH_UM``, ``ROW_MIN_UM``         First flow (d4fedc4)
floorplan.mk    ``PIN_LAYER_*``, ``PIN_STEP_TRACKS``                         Linnet-ISF integration notes, section 2
floorplan.mk    ``POWER_NET``, ``GROUND_NET``                                Linnet-ISF integration notes, section 7
floorplan.mk    ``STRAP4_PITCH_UM``, ``STRAP4_SPACING_UM``,                  r29: pairs 10 um apart at 287.36 um, one pair in
                ``STRAP4_OFFSET_UM``                                         each edge gap and in the wide channel, from the
                                                                             global-route overflow at the strap columns and the
                                                                             IR budget
place.mk        ``PLACE_DENSITY``, ``PLACE_ROUTABILITY_DRIVEN``              r09 (probe G) and design review F7; the
                                                                             density 0.44 by r20
place.mk        ``PLACE_CROSSBAR_*``                                         r17 and r20, the stream crossbar's span and
                                                                             density
place.mk        ``PLACE_OUTER_DENSITY``                                      r10 (probe P)
scan.mk         ``SCAN_CHAIN_CLOCKS``                                        Linnet-ISF integration notes, section 8
cts.mk          ``CTS_MACRO_CLUSTER_*``                                      Clock-tree stage (317c0f4)
route.mk        ``ROUTE_CONGESTION_ITERATIONS``                              r14
route.mk        ``ROUTE_REPAIR_OVERFLOW``                                    r11, r20 and r35: repairs at up to 20 tracks
route.mk        ``ROUTE_ALLOW_CONGESTION``, ``ROUTE_END_ITERATION``          r11 and r15, so that a congested route reaches
                                                                             sign-off
route.mk        ``ANTENNA_ROUTE_ROUNDS``                                     r15, section 8
route.mk        ``ECO_ROUNDS``, ``ECO_CLOCK_*``                              r22, r25 and r27: two rounds, a clock buffer for
                                                                             each cluster of register clock pins over 0.22 ns
                                                                             at ss, clusters as the clock tree's (r31)
route.mk        ``ECO_ROUTE_END_ITERATION``                                  r31: 20, where r30's ECO routes stopped at 10
                                                                             with about a hundred violations
route.mk        ``ECO_SPLIT_BUFFER``                                         r30 and r31: the same 24 pins over the slew limit
                                                                             at ss after every round; a buffer halfway along
                                                                             each net still over a limit after the repair
route.mk        ``ECO_NEW_NET_SPAN_UM``                                      r54: a buffer that a round added drove an SRAM
                                                                             address pin over 733 um (0.666 ns at ss); each new
                                                                             net with a load over 400 um away is split too
route.mk        ``ANTENNA_PIN_*``, ``ANTENNA_BUFFERED_PINS``                 p62a and p62b on r61's first ECO database: with
                                                                             a buffer by each SRAM and scan data input and a
                                                                             diode by each other input over the ratio, two
                                                                             rounds took 126 nets to 10 and then none
route.mk        ``ANTENNA_BUFFER_DIODES``                                    r62: 101 SRAM inputs kept 2,644 diodes from the
                                                                             earlier repairs, and din0[21] of u_tbl_group
                                                                             reached 2.009 ns of slew at ss with 121 of them
route.mk        ``VIEW_SDC_MODE``                                            The func mode of the block's SDC
==============  ===========================================================  =================================================

7 Block names in the stage scripts
----------------------------------

The technology set-up, the kit scripts and the stage scripts hold no block name, and ``make check-block-names`` checks this in CI with a second block (tests/cases/block/second_block), for which it runs the kit set-up, resolves the files and settings of every stage script and fails on any Linnet-ISF name in them or in the code of the shared scripts.
