# =============================================================================
# antenna.tcl    Antenna rounds on the routed database, other wires held
# =============================================================================

# A round places diodes by the routed wires of the nets over the antenna
# ratio and routes only the nets that they change, while every other routed
# net keeps its wire. In the database read from .odb the detailed router
# stops on such a round (DRT-1231 at pins whose nets kept their wires, probe
# r39) or fails in its writer (probe r41); a database read from DEF, with the
# kept wires held as special nets, routes (probe r41). A whole-block route
# after the diodes joins them anywhere on their nets and leaves as many nets
# over the ratio as before (probe r40).
#
# ANTENNA_STEP names the step, each in its own session, run by make:
#   prepare  reads ANTENNA_INPUT.odb, places the diodes, routes their nets
#            globally and writes, as DEF, the database with every other
#            routed net held as a special net, the guides, the held and
#            routed nets and the global-connect rules;
#   route    reads that DEF, routes the unheld nets and writes the result as
#            DEF; held nets in a router violation go to the release list,
#            which the next prepare of the round routes too;
#   join     reads the DEF that flow/antenna_def.py spliced (held nets as
#            regular wires again, routed nets from the route step), restores
#            the rules and guides, checks every net's wire and writes
#            ANTENNA_OUTPUT.odb.
# A prepare that finds no net over the ratio and nothing to release writes
# ANTENNA_OUTPUT.odb as it read it.

set step   $::env(ANTENNA_STEP)
set output $::env(ANTENNA_OUTPUT)
set result $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set base   $result/$output
file mkdir $reports

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set f [open $path r]
    foreach line [split [read $f] "\n"] {
      if {$line ne ""} { lappend names $line }
    }
    close $f
  }
  return $names
}

proc write_names {path names} {
  set f [open $path w]
  foreach name $names { puts $f $name }
  close $f
}

proc stop {message} {
  puts "antenna: ERROR $message"
  exit 1
}

# =============================================================================
# Prepare
# =============================================================================
if {$step eq "prepare"} {
  set ::clock_tree_built 1
  set input_db $result/$::env(ANTENNA_INPUT).odb
  source flow/load.tcl
  source flow/route_adjust.tcl
  set block [ord::get_db_block]
  set_placement_padding -masters $kit_tie_cell -left 1 -right 1

  set violators [check_antennas -report_file $reports/${output}_antennas_before.txt]
  set release [read_names ${base}_release.txt]
  puts "antenna: $violators nets over the antenna ratio in $::env(ANTENNA_INPUT), [llength $release] nets to release"
  if {$violators == 0 && [llength $release] == 0} {
    write_db ${base}.odb
    puts "antenna: nothing to repair, database written as read"
    exit 0
  }

  # Diodes in free sites only: every placed cell is locked, so that no
  # routed pin moves
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  apply_route_adjustments
  # global_route sets the congestion policy at each call, and the repairs'
  # incremental updates keep the one of -start_incremental: without the
  # setting here they stop on GRT-0232 at any overflow that the setting allows
  set start_options [list -start_incremental]
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    lappend start_options -allow_congestion
  }
  global_route {*}$start_options
  # Diodes only, by the routed wires, as many iterations as at the global
  # route. The repair puts no jumper on a block with detailed wires. On
  # r61's route one round so left 55 of 230 nets over the ratio (probe
  # p61b), and one iteration on the same nets without their wires left 131
  # (probe p61).
  repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets to route: those of the new diodes and the released ones
  set routed [dict create]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    incr diodes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set routed [$net getName] $net }
    }
  }
  set diode_nets [dict size $routed]
  foreach name $release {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stop "released net $name is not in the database" }
    if {[$net isSpecial]} { stop "released net $name is a special net" }
    dict set routed $name $net
  }
  set end_options [list -end_incremental -congestion_report_file $reports/${output}_congestion.rpt]
  if {$::env(ROUTE_ALLOW_CONGESTION)} {
    lappend end_options -allow_congestion
  }
  global_route {*}$end_options
  global_connect
  set removed 0
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      stop "net $name to route has no guides"
    }
  }
  puts "antenna: $diodes diodes on $diode_nets nets, [llength $release] nets released, $removed wires removed"
  if {[dict size $routed] == 0} {
    # Sign-off counts the nets that are left
    write_db ${base}.odb
    puts "antenna: WARNING no diode placed for $violators nets over the ratio, database written as read"
    exit 0
  }

  # Long met1 runs lifted to met3
  # The incremental global route leaves these nets' guides as they were (a
  # net whose pins change gets no new guides in a session that did not
  # route), and the router follows them again. A small gate on a long met1
  # run breaks the side-area rule (400) wherever the diode joins the net:
  # in probe r42 u_header.s4_ts[4] kept a 132 um met1 wire through three
  # rounds and four diodes. A horizontal met1 guide longer than
  # ANTENNA_MET1_GUIDE_GCELLS routing cells is given to met2 and met3 over
  # its whole length, and met1 stays only in its cells that hold one of the
  # net's pins (those with a li1 guide).
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
  set met2 [$tech findLayer met2]
  set met3 [$tech findLayer met3]
  set lifted 0
  dict for {name net} $routed {
    set pin_cells {}
    set long {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer eq "li1"} {
        lappend pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "met1"} {
        set cell [expr {[$box yMax] - [$box yMin]}]
        if {[$box dx] > [$box dy] && [$box dx] > $::env(ANTENNA_MET1_GUIDE_GCELLS) * $cell} {
          lappend long $guide
        }
      }
    }
    foreach guide $long {
      set box [$guide getBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set cell [expr {$y1 - $y0}]
      odb::dbGuide_destroy $guide
      foreach layer [list $met2 $met3] {
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $layer $rect 0
      }
      for {set x $x0} {$x < $x1} {incr x $cell} {
        foreach pin $pin_cells {
          lassign $pin px0 py0 px1 py1
          if {$px0 < $x + $cell && $px1 > $x && $py0 < $y1 && $py1 > $y0} {
            set rect [odb::Rect]
            $rect init $x $y0 [expr {min($x + $cell, $x1)}] $y1
            odb::dbGuide_create $net $met1 $met1 $rect 0
            break
          }
        }
      }
      incr lifted
    }
  }
  puts "antenna: $lifted met1 guides lifted to met2 and met3"

  # Guides of every net, for the join step and a later round
  write_guides ${base}_all.guide

  # Block properties (the floorplan's starting areas, the bus orders of the
  # netlist writer, the resizer's limits), which DEF does not carry either
  set kinds {0 String 1 Bool 2 Int 3 Double}
  set f [open ${base}_properties.txt w]
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    set type [$property getType]
    if {![dict exists $kinds $type]} { stop "block property $name has type $type" }
    set kind [dict get $kinds $type]
    puts $f [list $kind $name [[odb::db${kind}Property_find $block $name] getValue]]
  }
  close $f

  # Global-connect rules, which DEF does not carry
  set f [open ${base}_rules.txt w]
  foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    puts $f [list [[$rule getNet] getName] [expr {$region eq "NULL" ? "" : [$region getName]}] \
      [$rule getInstPattern] [$rule getPinPattern]]
  }
  close $f

  # Every other routed signal net held as a special net: its wire copied
  # into special shapes and its guides cleared
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set ps [odb::dbWirePathShape]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set sw [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $ps]} {
        set shape [odb::dbWirePathShape_shape_get $ps]
        if {[$shape isVia]} {
          set pt [odb::dbWirePathShape_point_get $ps]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $sw $via [$pt getX] [$pt getY] STRIPE
        } else {
          odb::dbSBox_create $sw [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] STRIPE
        }
        incr boxes
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held [$net getName]
  }
  puts "antenna: [llength $held] nets held as special nets with $boxes shapes"

  write_def ${base}_prep.def
  write_guides ${base}_prep.guide
  write_names ${base}_held.txt $held
  write_names ${base}_routed.txt [dict keys $routed]
  # The wire-path iterator gives no RECT patches, which the special shapes
  # need as well (run r43: 8 spacing violations against them); they are
  # copied from the held nets' regular wires in the DEF.
  puts [exec python3 flow/def_splice.py --patches ${base}_prep.def ${base}_held.txt]
  puts "antenna: prepared database written as DEF"

# =============================================================================
# Route
# =============================================================================
} elseif {$step eq "route"} {
  source flow/load.tcl
  read_def ${base}_prep.def
  read_guides ${base}_prep.guide
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set drc $reports/${output}_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  set violations [drt::detailed_route_num_drvs]
  write_def ${base}_routed.def

  # Held nets in a violation are released for the next pass. The report
  # names each violation's nets on its srcs line.
  set held [dict create]
  foreach name [read_names ${base}_held.txt] { dict set held $name 1 }
  set release [read_names ${base}_release.txt]
  set found 0
  set fresh 0
  if {$violations > 0} {
    if {![file exists $drc]} { stop "no router report $drc with $violations violations" }
    set f [open $drc r]
    foreach line [split [read $f] "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
      incr found
      foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name]} { continue }
        if {[dict exists $held $name] && [lsearch -exact $release $name] < 0} {
          lappend release $name
          incr fresh
        }
      }
    }
    close $f
    if {$found != $violations} { stop "router report lists $found violations, the router counted $violations" }
  }
  write_names ${base}_release.txt $release
  set f [open ${base}_violations.txt w]
  puts $f "$violations $fresh"
  close $f
  puts "antenna: $violations routing violations, $fresh held nets in them released"

# =============================================================================
# Join
# =============================================================================
} elseif {$step eq "join"} {
  set ::clock_tree_built 1
  source flow/load.tcl
  read_def ${base}_spliced.def
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  set f [open ${base}_rules.txt r]
  set rules 0
  foreach line [split [read $f] "\n"] {
    if {$line eq ""} { continue }
    lassign $line net_name region_name inst_pattern pin_pattern
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { stop "global-connect net $net_name is not in the database" }
    set region NULL
    if {$region_name ne ""} {
      set region [$block findRegion $region_name]
      if {$region eq "NULL"} { stop "global-connect region $region_name is not in the database" }
    }
    odb::dbGlobalConnect_create $net $region $inst_pattern $pin_pattern
    incr rules
  }
  close $f
  if {$rules == 0} { stop "no global-connect rules in ${base}_rules.txt" }
  global_connect
  read_guides ${base}_all.guide

  set f [open ${base}_properties.txt r]
  set properties 0
  foreach line [split [read $f] "\n"] {
    if {$line eq ""} { continue }
    lassign $line kind name value
    set found [odb::db${kind}Property_find $block $name]
    if {$found ne "NULL"} { odb::dbProperty_destroy $found }
    odb::db${kind}Property_create $block $name $value
    incr properties
  }
  close $f

  set missing 0
  foreach name [concat [read_names ${base}_held.txt] [read_names ${base}_routed.txt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      incr missing
      puts "antenna: net $name is not a regular net"
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr missing
      puts "antenna: net $name has no wire"
    }
  }
  if {$missing > 0} { stop "$missing nets lost their wires in the splice" }

  set antennas [check_antennas -report_file $reports/${output}_antennas.txt]
  puts "antenna: $rules global-connect rules and $properties block properties restored, $antennas nets over the antenna ratio"
  write_db ${base}.odb

} else {
  stop "unknown step $step"
}
