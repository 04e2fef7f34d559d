# Probe of run r57 (runs/r57.rst): the worst setup paths on the second ECO round's database with its extraction at ss
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/eco_2.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER_SLOW) $::env(RESULT_DIR)/eco_2_ss_100C_1v60.spef
read_spef -corner $::env(CORNER_FAST) $::env(RESULT_DIR)/eco_2_ff_n40C_1v95.spef
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 -format full_clock_expanded
report_checks -path_delay max -group_path_count 40 -format end
