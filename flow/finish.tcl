# =============================================================================
# finish.tcl    Fill, final database, DEF, netlists and SDC
# =============================================================================

set ::clock_tree_built 1
set sdc_mode $::env(VIEW_SDC_MODE)
set input_db $::env(RESULT_DIR)/antenna.odb
source flow/load.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULT_DIR)

# =============================================================================
# Fill
# =============================================================================

# Decap cells first, so that fill cells take only the gaps left over
filler_placement [concat $kit_decap_cells $kit_fill_cells]
check_placement -verbose

# Supplies of the cells added here
global_connect

# =============================================================================
# Final views
# =============================================================================

# Database and DEF
# Both are written before any extraction, which drops the router's patches.
write_db  $results/final.odb
write_def $results/final.def

# Netlists
# final.v has no supplies and no fill, decap or tap cells, for timing and
# simulation. final_pg.v has supplies and every cell, for LVS against the GDS.
write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells $kit_tap_cell] $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# Constraints of the functional mode, with reference pins of the built tree
write_sdc -no_timestamp -digits 4 $results/final.sdc
