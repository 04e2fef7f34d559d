# Probe of run r59 (runs/r59.rst): the worst setup paths of the first global route's database, whose repairs
# the stage skipped at 38 overflowed tracks, on global-route parasitics
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/route_global.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/route_adjust.tcl
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 60 -format end
