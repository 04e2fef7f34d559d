# =============================================================================
# check_flow.tcl    Constraint, macro and supply checks
# =============================================================================

set sdc_mode $::env(CHECK_MODE)
set input_db $::env(CHECK_DB)
source flow/load.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
set report   $::env(REPORT_DIR)/check_flow_$sdc_mode

# =============================================================================
# Constraints
# =============================================================================

# Unconstrained endpoints
# Scan data inputs stay open until the chains are stitched after placement.
# They are counted and left out, and every other endpoint must be constrained.
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ ""} [$inst getName]]/SCD 1
  }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report.setup.txt
set unstitched 0
set file [open $report.setup.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[dict exists $open_scan_inputs $name]} {
    incr unstitched
    continue
  }
  lappend failures "unconstrained or unclocked: $name"
}
close $file
puts "check_flow: $unstitched scan data inputs not stitched yet, not judged"

# Inputs without a delay
# Only the asynchronous resets of design.json have none, and only in the
# functional mode.
set asynchronous [expr {$sdc_mode eq "func" ? $::env(RESET_PORTS) : {}}]
check_setup -verbose -no_input_delay > $report.inputs.txt
set file [open $report.inputs.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $asynchronous} {
    lappend failures "input without delay: $name"
  }
}
close $file

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not connected"
    }
  }
}

# Grid continuity, with the cells legalized in this session only
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# =============================================================================
# Result
# =============================================================================

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_flow: $sdc_mode mode, [llength $failures] failures"
  exit 1
}
puts "check_flow: $sdc_mode mode passed"
