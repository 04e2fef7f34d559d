# =============================================================================
# endpoint_slacks.tcl    Sign-off setup slack of every endpoint
# =============================================================================

# The finished database with its own extraction at the slow corner, timed as
# sign-off times it.
set ::clock_tree_built 1
set sdc_mode func
set input_db $::env(RESULT_DIR)/final.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER_SLOW) $::env(RESULT_DIR)/final_$::env(CORNER_SLOW).spef
report_worst_slack -max -digits 3

set dump [open $::env(REPORT_DIR)/endpoints_signoff.txt w]
foreach pin [sta::endpoints] {
  puts $dump "[get_full_name $pin] [get_property $pin slack_max]"
}
close $dump
