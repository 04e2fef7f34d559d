# =============================================================================
# load.tcl    Kit views and corners for an OpenROAD session
# =============================================================================

source $::env(KIT_DIR)/views.tcl
source $::env(KIT_DIR)/cells.tcl
set_thread_count $::env(THREADS)

# Physical views
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# Timing views
# The SRAMs have a typical view only, which serves both corners. The SDC
# derates it.
define_corners $::env(CORNER_SLOW) $::env(CORNER_FAST)
foreach corner [list $::env(CORNER_SLOW) $::env(CORNER_FAST)] {
  read_liberty -corner $corner $kit_cell_lib($corner)
  foreach lib $kit_macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# Stage input
# A stage that starts from a database names it in input_db. The flow times
# its own mode unless the stage names a sign-off mode in sdc_mode.
if {[info exists input_db]} {
  if {![info exists sdc_mode]} {
    set sdc_mode flow
  }
  read_db $input_db
  set ::env(SIGNOFF_MODE) $sdc_mode
  read_sdc $::env(SDC_FILE)
  set_dont_use $kit_dont_use
  # The kit's per-layer RC, then the values fitted to extraction of this
  # block, which replace those of met1 to met4. The kit's met1 value is 14%
  # high at the median (Linnet-ISF RC correlation and stage margins, section 2).
  source $::env(KIT_DIR)/rc.tcl
  source flow/rc_layers.tcl
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  set_wire_rc -clock  -layers $::env(CLOCK_WIRE_LAYERS)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
