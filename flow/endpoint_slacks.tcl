# =============================================================================
# endpoint_slacks.tcl    Extracted setup slack of every endpoint
# =============================================================================

# A database with its own extraction at the slow corner, timed as sign-off
# times it: final.odb, or the stage that ENDPOINT_STAGE names (route.odb is
# the reference of the clock-tree and route stages' margins).
set stage final
if {[info exists ::env(ENDPOINT_STAGE)]} {
  set stage $::env(ENDPOINT_STAGE)
}
set ::clock_tree_built 1
set sdc_mode func
set input_db $::env(RESULT_DIR)/$stage.odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER_SLOW) $::env(RESULT_DIR)/${stage}_$::env(CORNER_SLOW).spef
report_worst_slack -max -digits 3

set dump_name endpoints_signoff.txt
if {$stage ne "final"} {
  set dump_name endpoints_${stage}_extracted.txt
}
set dump [open $::env(REPORT_DIR)/$dump_name w]
foreach pin [sta::endpoints] {
  puts $dump "[get_full_name $pin] [get_property $pin slack_max]"
}
close $dump
