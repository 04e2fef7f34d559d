# Probe of run r57 (runs/r57.rst): one register's output net on the route and first ECO databases, each with its own extraction at ss
set ::clock_tree_built 1
set input_db $::env(RESULT_DIR)/$::env(PROBE_STAGE).odb
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER_SLOW) $::env(RESULT_DIR)/$::env(PROBE_STAGE)_ss_100C_1v60.spef
set pin [get_pins {u_aligner.move_select[4]$_DFF_PN0_/Q}]
set net [get_nets -of_objects $pin]
puts "PROBE cell [get_property [get_cells {u_aligner.move_select[4]$_DFF_PN0_}] ref_name]"
report_net -digits 3 [get_full_name $net]
set inst [[ord::get_db_block] findInst {u_aligner.move_select[4]$_DFF_PN0_}]
puts "PROBE location [$inst getLocation] [$inst getPlacementStatus]"
foreach name {driver_buffer_590883 _102831_ _106720_} {
  set i [[ord::get_db_block] findInst $name]
  if {$i ne "NULL"} { puts "PROBE $name [[$i getMaster] getName] [$i getLocation]" } else { puts "PROBE $name missing" }
}
report_checks -path_delay max -through $pin -format end -group_path_count 3
