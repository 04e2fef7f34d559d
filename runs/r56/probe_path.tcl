# Probe of run r56 (runs/r56.rst, section 3): the worst setup paths to two registers on the clock tree's database with placement parasitics
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/cts.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins {u_header.flow_frame[5][23]$_DFFE_PP_/D}] -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_pins {u_aligner.write_record[21]$_SDFF_PP0_/D}] -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_pins {u_aligner.write_record[94]$_DFF_P_/D}] -fields {fanout cap slew} -digits 3
