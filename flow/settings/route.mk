# =============================================================================
# route.mk    Routing, finishing and hand-off view settings
# =============================================================================

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The global router's extra iterations do not converge on this block. On the
# clock-tree database of run r11 they left 71,920 overflowed tracks with none,
# 36,206 with 2, 27,165 with 5, 18,148 with 10 and 18,526 with 15, and 93,689
# with 20, where the detours of the later iterations pile up (run r14).
export ROUTE_CONGESTION_ITERATIONS := 10
export ROUTE_ALLOW_CONGESTION      := 1
# Repairs and antenna repair on global-route parasitics run while at most
# this many tracks overflow. With 1,048 left (r22), repair_design routed
# every net it repaired again through the congested street in incremental
# mode and had not finished its first pass after 30 minutes. With the 2
# tracks that r33 and r34 left at the edge of u_pay3's read port, the
# repairs took 20 minutes with the antenna repair (probe r35): the estimate
# went from -1.077 to -0.593 ns, the route stage left 87 antenna nets
# instead of r34's 1,238, the ECO rounds changed 521 and 280 instances
# instead of 8,659 and 594, and sign-off found no slew or capacitance miss.
# In run r59 one hot spot of 36 routing cells at the north edge, by the APB
# pins and u_pay0's port, left 38 tracks, which skipped the repairs and sent
# -1.012 ns to the detailed route. Such a spot leaves the rest of the
# block's parasitics as they will be routed, so the limit stands well above
# it and far below the street-wide overflow of r22.
export ROUTE_REPAIR_OVERFLOW       := 100
# Horizontal layers that get no global-route capacity in the routing-cell row
# that holds each macro's read-port pins, so that no net runs along that row
# and takes the track that the router adds for a pin's own net
# (flow/route_adjust.tcl). On r44's clock-tree database met3 alone and met1
# with met3 each left no overflow, where r44 left 2 tracks (run r48).
export ROUTE_PIN_ROW_LAYERS        := met1 met3
# Detailed routing stops after iteration 10 (11 passes) whether or not it is
# clean, so that a run ends in about three hours and sign-off counts what is
# left. Run r11 stopped after iteration 5 with 89,719 violations.
export ROUTE_END_ITERATION         := 10
export ANTENNA_ROUTE_ROUNDS        := 0

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The repair estimates the nets that it changes with no wire, since the
# stage's parasitics come from SPEF only, so each later round repairs on the
# extraction of the round before. Run r58 measured -0.083 ns after the first
# round and -0.009 ns after the second, so a third round is allowed. A round
# whose input already meets setup, hold, slew and capacitance on its own
# extraction writes that input unchanged (flow/eco.tcl).
export ECO_ROUNDS                  := 3

# Register clock pins over this slew at ss get their own clock buffer. In run
# r22 the 23 pins over 150 ps at tt had 0.23 to 0.51 ns at ss, 1.54 to 1.57
# times their tt slew, so 0.22 ns stands for about 141 ps at tt.
export ECO_CLOCK_SLEW_NS           := 0.22
export ECO_CLOCK_BUFFER            := sky130_fd_sc_hd__clkbuf_8

# Nets still over a slew or capacitance limit after the repair get a buffer
# halfway along (flow/eco_split.tcl).
export ECO_SPLIT_BUFFER            := sky130_fd_sc_hd__buf_8
# Output nets of cells that the repair adds are split there as well when a
# load lies farther than this from the driver, since they have no extracted
# wire. A buf_6 left 0.666 ns on 733 um at ss, and the SRAM pins allow 0.5.
export ECO_NEW_NET_SPAN_UM         := 400
# Buffers that the ECO stage's repair does not use (flow/eco.tcl)
export ECO_WEAK_BUFFERS            := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2

# The ECO stage routes the whole block again with the rounds' diodes and
# repair cells in the congested street, and r30's second round stopped with
# 118 violations at iteration 10 while the route stage had reached none.
# A third round on r30 (probe r31) left 308 at iteration 9 and none after
# iteration 16.
export ECO_ROUTE_END_ITERATION     := 20

# -----------------------------------------------------------------------------
# Antenna rounds
# -----------------------------------------------------------------------------

# After the ECO rounds, each antenna round places diodes on the nets still
# over the ratio and routes only their nets, with every other wire held
# (flow/antenna.tcl). On r38's ECO database the rounds left 5, 1 and 1 of
# its 39 nets (probe r42). A held net in a router violation is released and
# the round's route runs again, up to this many passes (r41's round left
# one short against a held net).
export ANTENNA_ROUNDS              := 3
export ANTENNA_PASSES              := 3
# The antenna rounds move a horizontal met1 guide of a net they route to
# met2 and met3 when it is longer than this many routing cells (6.9 um each).
# A gate of 0.159 um2, the scan input of sdfxtp_1, reaches the met1
# side-area limit of 400 at about 90 um of met1 without a diode on its
# piece of wire; 4 cells (27.6 um) stay well inside that.
export ANTENNA_MET1_GUIDE_GCELLS   := 4
# Macro inputs and the cell inputs named here get this buffer by the pin
# when they are over the ratio, and other cell inputs a diode of their own
# when the repair placed none within this distance (flow/antenna.tcl).
export ANTENNA_PIN_BUFFER          := sky130_fd_sc_hd__buf_8
export ANTENNA_BUFFERED_PINS       := SCD
export ANTENNA_PIN_DIODE_UM        := 5
# A macro input whose net carries at least this many diodes from the
# earlier repairs gets the buffer as well, and the net loses those diodes.
export ANTENNA_BUFFER_DIODES       := 1

# -----------------------------------------------------------------------------
# Finishing and hand-off views
# -----------------------------------------------------------------------------

export VIEW_SDC_MODE               := func
