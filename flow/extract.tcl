# =============================================================================
# extract.tcl    OpenRCX parasitics of one corner
# =============================================================================

source $::env(KIT_DIR)/views.tcl
set_thread_count $::env(THREADS)

set corner $::env(EXTRACT_CORNER)
if {![dict exists $::env(RCX_CORNER_RULES) $corner]} {
  error "extract.tcl: no extraction rules named for corner $corner"
}
set rules $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.[dict get $::env(RCX_CORNER_RULES) $corner].calibre

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
# The final database unless a stage names another
set stage final
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_db $::env(RESULT_DIR)/$stage.odb

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULT_DIR)/${stage}_$corner.spef
