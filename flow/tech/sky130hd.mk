# =============================================================================
# sky130hd.mk    sky130A and sky130_fd_sc_hd flow set-up
# =============================================================================

# -----------------------------------------------------------------------------
# Kit and views
# -----------------------------------------------------------------------------

export KIT_DIR                       := build/kit
export KIT_RC_RULES                  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CORNER_SLOW                   := ss_100C_1v60
export CORNER_FAST                   := ff_n40C_1v95
export SIGNAL_WIRE_LAYERS            := met2 met3
export CLOCK_WIRE_LAYERS             := met3 met4
export SIGNAL_LAYERS                 := met1-met4
export CLOCK_LAYERS                  := met3-met4
# Cells that may stand beside any cell, and the tie cell that every stage pads
# by a site on each side. A cell whose NPC breaks npc.2 beside one of the
# former is dropped at the kit set-up (scripts/kit/abutment.py).
export KIT_FIXED_CELLS               := fill_* decap_* lpflow_decapkapwr_* tapvpwrvgnd_*
export KIT_PADDED_CELLS              := conb_*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# ABC maps for least delay with the standard-cell mapper and sizes on the slow
# corner, with no delay target: a target lets it trade delay for area up to the
# period, which leaves nothing for flops, wires and derates. Adders are built
# as Kogge-Stone carry trees before mapping.
export SYNTH_ABC_SCRIPT              := +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
export SYNTH_ABC_DRIVER              := sky130_fd_sc_hd__buf_2
export SYNTH_ABC_LOAD_FF             := 10

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

export TAP_DISTANCE_UM               := 14
export RAIL_WIDTH_UM                 := 0.48
export STRAP4_WIDTH_UM               := 1.6
export STRAP5_WIDTH_UM               := 3.2
export STRAP5_PITCH_UM               := 54.4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Setup margins from the slack shifts of r50 and r52, the larger of the two
# plus their difference (Linnet-ISF RC correlation and stage margins, section
# 4.13). No run has measured the slew and capacitance margins.
export PLACE_SETUP_MARGIN            := 1.45
export PLACE_SLEW_MARGIN             := 20
export PLACE_CAP_MARGIN              := 20
export FANOUT_TREE_ABOVE             := 128
export FANOUT_TREE_GROUP             := 24
export FANOUT_BUFFER                 := sky130_fd_sc_hd__buf_4
export PORT_BUFFER                   := sky130_fd_sc_hd__buf_4
# Nets from macros and registers whose pins span more than this get a buffer
# at their driver before the repair (flow/driver_buffers.tcl).
export DRIVER_BUFFER                 := sky130_fd_sc_hd__buf_8
export DRIVER_BUFFER_SPAN_UM         := 200
export TIE_SEPARATION_UM             := 10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_ROOT_BUFFER               := sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE              := 20
export CTS_CLUSTER_DIAMETER_UM       := 60
export CTS_BUFFERS                   := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_GATE_CELL                 := sky130_fd_sc_hd__sdlclkp_4
# Registers a gate copy drives, and their span (x plus y). On run r15 the
# copies that drove 8 to 10 registers over 80 to 120 um gave 157 to 200 ps of
# clock slew at tt against a limit of 150, and those with at most 7 stayed
# under 141 ps.
export CTS_GATE_GROUP                := 6
export CTS_GATE_SPAN_UM              := 100
export CTS_SETUP_MARGIN              := 0.85

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export ROUTE_LAYER_ADJUSTMENT        := met1 0.45 met2 0.35 met3 0.10 met4 0.10
export ROUTE_SETUP_MARGIN            := 0.40
export ROUTE_SLEW_MARGIN             := 20
export ROUTE_CAP_MARGIN              := 20
export HOLD_MARGIN                   := 0.05
# The ECO stage repairs on extracted parasitics, so its margins are small.
# Its setup margin covers the detailed route's shift to sign-off.
export ECO_SETUP_MARGIN              := 0.25
export ECO_SLEW_MARGIN               := 5
export ECO_CAP_MARGIN                := 5
export ANTENNA_DIODE_CELL            := sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS            := 5
export ANTENNA_RATIO_MARGIN          := 30

# -----------------------------------------------------------------------------
# Finishing and hand-off views
# -----------------------------------------------------------------------------

export GDS_LAYER_MAP                 := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
export RCX_RULES_DIR                 := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_CORNER_RULES              := ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min
