# =============================================================================
# views.tcl    Block LEF, or the Liberty view of one corner
# =============================================================================

source $::env(KIT_DIR)/views.tcl
set_thread_count $::env(THREADS)

set results $::env(RESULT_DIR)
set view    $::env(VIEW)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}

# =============================================================================
# Abstract
# =============================================================================

if {$view eq "lef"} {
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $results/final.lef
  exit
}

# =============================================================================
# Timing model
# =============================================================================

# One corner a session, since with several loaded the model of the fast
# corner takes the slow corner's clock-to-output.
if {$view ni $kit_corners} {
  error "views.tcl: $view is neither lef nor one of the corners $kit_corners"
}
read_liberty $kit_cell_lib($view)
foreach lib $kit_macro_lib($view) {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final_$view.spef

# Constraints without driving cells
# write_timing_model would count the clock driver's delay into every arc, and
# the integrating level adds its own driver.
set source [open $::env(SDC_FILE)]
set derived $results/views_$view.sdc
set target [open $derived w]
set removed 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr removed
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$removed} {
  error "views.tcl: no set_driving_cell found in $::env(SDC_FILE)"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_SDC_MODE)
read_sdc $derived
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $results/final_$view.lib
