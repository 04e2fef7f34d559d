# =============================================================================
# synth.tcl    Yosys synthesis to sky130hd cells
# =============================================================================

yosys -import
source $::env(KIT_DIR)/views.tcl
source $::env(KIT_DIR)/cells.tcl

set result  $::env(RESULT_DIR)
set slow    $kit_cell_lib($::env(CORNER_SLOW))

set dont_use {}
foreach cell [concat $kit_dont_use $kit_synth_dont_use] {
  lappend dont_use -dont_use $cell
}

# Read
read_liberty -lib $slow
foreach lib $kit_macro_lib($::env(CORNER_SLOW)) {
  read_liberty -lib $lib
}
read_slang --threads $::env(THREADS) --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Register arrays
# Map arrays to flops entry by entry before synth. Its memory passes merge
# entries into wide words, and the flops then take names such as
# record[1][0] that point at the wrong entry of the RTL array.
yosys proc
memory -nowiden -nordff

# Coarse synthesis
# read_slang elaborates a flat design, so units keep their names only in the
# register names.
synth -top $::env(DESIGN) -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Registers
# Flops take the name of the register they hold, so that reports, crossing
# entries and equivalence points can name them.
yosys rename -wire t:*DFF* t:*dff*
dfflibmap -liberty $slow {*}$dont_use
opt

# Combinational mapping
set constraints [open $result/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $constraints "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $constraints

setundef -zero
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $slow {*}$dont_use -constr $result/abc.constr
opt_clean -purge

# Netlist clean-up
# Aliases left by splitnets are merged before insbuf, which otherwise can
# buffer an alias in the wrong direction and leave the register output open.
splitnets
hilomap -singleton -hicell $kit_tie_cell $kit_tie_high_pin -locell $kit_tie_cell $kit_tie_low_pin
opt_clean -purge
insbuf -buf {*}[list $kit_buffer_cell A X]
check -assert -mapped
tee -q -o $result/synth_stat.txt stat -liberty $slow

write_verilog -noattr -noexpr -nohex -nodec $result/synth.v
