# Probe r41 (runs/r41.rst), session C; the flow does not call this script.
# Reads the spliced DEF as the round's database and checks the antenna rule.
set output $::env(ANTENNA_ECO_OUTPUT)
source flow/load.tcl
set reports $::env(REPORT_DIR)
read_def $::env(RESULT_DIR)/${output}_spliced.def
set block [ord::get_db_block]
set w 0; set n 0
foreach net [$block getNets] { if {[$net getSigType] eq "SIGNAL"} { incr n; if {[$net getWire] ne "NULL"} {incr w} } }
puts "antenna eco: $n signal nets, $w with wire"
set antennas [check_antennas -report_file $reports/${output}_antennas.txt]
puts "antenna eco: $antennas nets over the antenna ratio"
write_db $::env(RESULT_DIR)/$output.odb
