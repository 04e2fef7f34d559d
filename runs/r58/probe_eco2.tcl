# Probe of run r58 (runs/r58.rst): setup and hold of the second ECO round's database on its own extraction
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/eco_2.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER_SLOW) $::env(RESULT_DIR)/eco_2_$::env(CORNER_SLOW).spef
read_spef -corner $::env(CORNER_FAST) $::env(RESULT_DIR)/eco_2_$::env(CORNER_FAST).spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
