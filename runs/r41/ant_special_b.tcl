# Probe r41 (runs/r41.rst), session B; the flow does not call this script.
# Routes the diodes' nets in a database read from session A's DEF, with every
# other net held as a special net, and writes the result as DEF. Read from
# the .odb, the router stopped in its writer (SIGSEGV in
# dbITerm::setAccessPoint); read from DEF, it does not. The held nets lose
# their regular wires in this session, so def_splice.py takes only the
# routed nets from its DEF.
set output $::env(ANTENNA_ECO_OUTPUT)
source flow/load.tcl
set reports $::env(REPORT_DIR)
read_def $::env(RESULT_DIR)/${output}_prep.def
read_guides $::env(RESULT_DIR)/${output}_prep.guide
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set t0 [clock seconds]
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
set violations [drt::detailed_route_num_drvs]
puts "antenna eco: detailed route [expr {[clock seconds] - $t0}] s, $violations violations"
write_def $::env(RESULT_DIR)/${output}_routed.def
puts "antenna eco: routed DEF written"
