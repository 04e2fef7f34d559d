# =============================================================================
# report.tcl    Placement figures: cells, area, timing at ss
# =============================================================================

set input_db $::env(RESULT_DIR)/place.odb
source flow/load.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
set slow    $::env(CORNER_SLOW)

# Size
tee -quiet -file $reports/place_area.txt report_design_area
report_cell_usage -file $reports/place_cells.txt

# Setup, worst at the slow corner
report_worst_slack -max -digits 3 > $reports/place_timing.txt
report_tns -max -digits 3         >> $reports/place_timing.txt
report_checks -path_delay max -scenes $slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Hold, worst at the fast corner
report_worst_slack -min -digits 3 > $reports/place_hold.txt

# Setup slack of every endpoint, for the stage margins
set dump [open $reports/endpoints_place.txt w]
foreach pin [sta::endpoints] {
  puts $dump "[get_full_name $pin] [get_property $pin slack_max]"
}
close $dump
