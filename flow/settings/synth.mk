# =============================================================================
# synth.mk    Synthesis settings
# =============================================================================

# ABC maps for least delay with the standard-cell mapper and sizes on the slow
# corner, with no delay target: a target lets it trade delay for area up to the
# period, which leaves nothing for flops, wires and derates. Adders are built
# as Kogge-Stone carry trees before mapping.
export SYNTH_ABC_SCRIPT     := +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
export SYNTH_ABC_DRIVER     := sky130_fd_sc_hd__buf_2
export SYNTH_ABC_LOAD_FF    := 10
