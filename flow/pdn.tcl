# =============================================================================
# pdn.tcl    Power grid for the streets and the SRAM rows
# =============================================================================

set input_db $::env(RESULT_DIR)/floorplan.odb
source flow/load.tcl

# Supply connections
set power  $::env(POWER_NET)
set ground $::env(GROUND_NET)
add_global_connection -net $power  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power  -pin_pattern {^VPB$}
add_global_connection -net $power  -pin_pattern {^vccd1$}
add_global_connection -net $ground -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $ground -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power -ground $ground

# Core grid
# met1 rails under every row, met4 strap pairs up the core, met5 straps
# across the whole core, over the macros too.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH_UM) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH_UM) -pitch $::env(STRAP4_PITCH_UM) \
  -spacing $::env(STRAP4_SPACING_UM) -offset $::env(STRAP4_OFFSET_UM)
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH_UM) -pitch $::env(STRAP5_PITCH_UM) \
  -offset [expr {$::env(STRAP5_PITCH_UM) / 4}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# Each macro ring takes the met5 straps on its met4 sides. The halo on a side
# that faces a routing channel spans the channel, so that no met4 strap takes
# channel tracks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_left  $::env(MACRO_HALO_UM)
  set halo_right $::env(MACRO_HALO_UM)
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap_right [expr {([$other_box xMin] - [$box xMax]) / double($dbu)}]
    set gap_left  [expr {([$box xMin] - [$other_box xMax]) / double($dbu)}]
    if {$gap_right > 0 && $gap_right < 2 * $::env(CHANNEL_MIN_UM)} {
      set halo_right $gap_right
    }
    if {$gap_left > 0 && $gap_left < 2 * $::env(CHANNEL_MIN_UM)} {
      set halo_left $gap_left
    }
  }
  set name [$inst getName]
  define_pdn_grid -name "sram_$name" -macro -instances [list $name] \
    -halo [list $halo_left $::env(MACRO_HALO_UM) $halo_right $::env(MACRO_HALO_UM)]
  add_pdn_connect -grid "sram_$name" -layers {met4 met5}
}

pdngen

# Checks
check_power_grid -net $power
check_power_grid -net $ground

write_db $::env(RESULT_DIR)/pdn.odb
