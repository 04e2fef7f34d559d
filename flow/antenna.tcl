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

# Pins over the ratio in a check_antennas report, as {instance pin layer}
proc violating_pins {path} {
  if {![file exists $path]} { stop "no antenna report $path" }
  set f [open $path r]
  set pin ""
  set layer ""
  set pins {}
  foreach line [split [read $f] "\n"] {
    if {[regexp {^\s*Pin:\s*(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s*Layer:\s*(\S+)} $line -> layer]} { continue }
    if {[string match "*VIOLATED*" $line]} {
      set slash [string last / $pin]
      if {$slash < 0} { stop "antenna report names pin $pin without an instance" }
      lappend pins [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] $layer]
    }
  }
  close $f
  return [lsort -unique $pins]
}

# Guides on li1 to met4 over the routing cells that hold a box, added to a
# net's own, so that the router may join a cell placed here to the net
proc guide_box {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gx0 [lindex $xs 0]; set gx1 [$die xMax]
  foreach g $xs { if {$g <= $x0} { set gx0 $g } }
  foreach g $xs { if {$g > $x1} { set gx1 $g; break } }
  set gy0 [lindex $ys 0]; set gy1 [$die yMax]
  foreach g $ys { if {$g <= $y0} { set gy0 $g } }
  foreach g $ys { if {$g > $y1} { set gy1 $g; break } }
  foreach name {li1 met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    odb::dbGuide_create $net $layer $layer $rect 0
  }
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

  # Diodes of earlier repairs renamed
  # The repair names its diodes ANTENNA_ and a number that starts above the
  # count of diodes in the block, so that once diodes are removed below a
  # new name can repeat one that stays, and the repair then stopped with a
  # segfault in its diode placement (r63's second round). Each round gives
  # the repair's earlier diodes a name of its own.
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ANTENNA_* $name]} { continue }
    set new_name ${output}_kept_diode_[string range $name 8 end]
    if {![$inst rename $new_name]} { stop "diode $name could not be renamed $new_name" }
    incr renamed
  }
  puts "antenna: $renamed diodes of earlier repairs renamed"

  set violators [check_antennas -report_file $reports/${output}_antennas_before.txt]
  set release [read_names ${base}_release.txt]
  puts "antenna: $violators nets over the antenna ratio in $::env(ANTENNA_INPUT), [llength $release] nets to release"

  # Macro inputs whose nets carry diodes
  # The repairs of the global route and the ECO rounds protect an SRAM
  # input with diodes that its 0.06 um2 of gate cannot use, and their
  # load slows the pin: on r62's final layout u_tbl_group's din0[21] carried
  # 121 diodes and 2.009 ns of slew at ss, and 101 SRAM inputs carried
  # 2,644 diodes. Such a pin gets a buffer as below, and the diodes of the
  # net that the buffer then ends are removed for the repair to place again
  # against the buffer's gate.
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
  if {$diode_master eq "NULL"} { stop "no master $::env(ANTENNA_DIODE_CELL)" }
  set laden {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} { continue }
      set pin_name [[$iterm getMTerm] getName]
      if {[string match clk* $pin_name]} { continue }
      set count 0
      set own 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getMaster] eq $diode_master} { incr count }
        if {[string match "*_pin_buffer_*" [$other_inst getName]] && [$other isOutputSignal]} { set own 1 }
      }
      if {$count >= $::env(ANTENNA_BUFFER_DIODES) && !$own} {
        lappend laden [list [$inst getName] $pin_name diodes]
      }
    }
  }
  puts "antenna: [llength $laden] macro inputs on nets with $::env(ANTENNA_BUFFER_DIODES) or more diodes"

  if {$violators == 0 && [llength $release] == 0 && [llength $laden] == 0} {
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
      lappend locked [$inst getName]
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
  set dbu [$block getDbUnitsPerMicron]
  set pins [violating_pins $reports/${output}_antennas_before.txt]

  # Macro inputs and scan data inputs over the ratio get a buffer by the pin,
  # and so do the macro inputs found above
  # An SRAM input's gate area is 0.06 um2 in the kit copy, so that a net
  # from a driver some hundred um away breaks the met3 or met4 limit (5,938
  # with a diode) even with a dozen diodes: on r61's route one round left
  # u_tbl_group's din0 nets at up to 31,550 (probe p61b). A buffer just
  # outside the macro's halo leaves the pin a wire of a few um, and the long
  # net ends on the buffer's input, ANTENNA_PIN_BUFFER's gate area (0.7425
  # um2 for buf_8, twelve times the pin's), which the diodes can protect.
  # Long scan hops to an SCD input (0.159 um2) read up to 19,098 against a
  # limit of 11,485 with its diodes (probe p62a), and the scan data path is
  # timed in shift mode only, at the 40 ns of the shift clock, so a buffer
  # costs it nothing. Clock pins are left to the tree.
  set buffered [dict create]
  set buffer_count 0
  set removed_diodes 0
  set unplugged {}
  set halo [expr {round(($::env(MACRO_HALO_UM) + 1.5) * $dbu)}]
  foreach entry [concat $pins $laden] {
    lassign $entry inst_name pin_name layer
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { stop "instance $inst_name of the antenna report is not in the database" }
    set is_macro [[$inst getMaster] isBlock]
    if {!$is_macro && [lsearch -exact $::env(ANTENNA_BUFFERED_PINS) $pin_name] < 0} { continue }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stop "pin $inst_name/$pin_name of the antenna report is not in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clk* $pin_name]} { continue }
    if {[dict exists $buffered "$inst_name/$pin_name"]} { continue }
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    # Outward from the nearest edge of the macro
    set edges [list [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $halo}]] \
                    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $halo}]] \
                    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $halo}] $py] \
                    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $halo}] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> bx by
    if {!$is_macro} {
      set bx $px
      set by [$box yMin]
    }
    set old_net [$net getName]
    set sta_pin [get_pins "$inst_name/$pin_name"]
    if {[llength $sta_pin] != 1} { stop "pin $inst_name/$pin_name is not found in the timing graph" }
    # insert_buffer appends a number to the names it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ANTENNA_PIN_BUFFER) -load_pins $sta_pin \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name ${output}_pin_buffer_ -net_name ${output}_pin_net_]]
    if {$buffer eq "NULL"} { stop "no buffer inserted at $inst_name/$pin_name" }
    set buffer_name [$buffer getName]
    set new_net [$iterm getNet]
    dict set buffered "$inst_name/$pin_name" [list [$net getName] [$new_net getName] $buffer_name $px $py]
    foreach changed [list $net $new_net] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # The diodes are only disconnected here, and removed after the global
    # route: destroyed before the repair, they stopped it with a segfault in
    # its diode placement (r63's first prepare).
    set dropped 0
    if {$is_macro} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other_inst getMaster] ne $diode_master} { continue }
        $other disconnect
        lappend unplugged [$other_inst getName]
        incr dropped
      }
      incr removed_diodes $dropped
    }
    puts "antenna: $inst_name/$pin_name ($layer, net $old_net) buffered by $buffer_name at [format {%.1f %.1f} [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]], $dropped diodes removed"
    incr buffer_count
  }
  puts "antenna: $buffer_count macro and scan inputs buffered, $removed_diodes diodes removed from their nets"

  # Diodes only, by the routed wires, as many iterations as at the global
  # route. The repair puts no jumper on a block with detailed wires. On
  # r61's route one round so left 55 of 230 nets over the ratio (probe
  # p61b), and one iteration on the same nets without their wires left 131
  # (probe p61).
  repair_antennas $::env(ANTENNA_DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only

  # A diode by each cell input over the ratio that the repair left without
  # one nearby
  # The repair may put a net's diodes by another of its pins. On r61's
  # route the input of fanout_buffer_1657 kept 470 um of met2 with no
  # driver or diode joined below met3 (1,330 against 400), while the net's
  # only diode stood by another load 104 um away and joined it on met3
  # (probe p61b). A diode within ANTENNA_PIN_DIODE_UM of the pin is joined
  # to it by the router on the lowest layers.
  set reach [expr {$::env(ANTENNA_PIN_DIODE_UM) * $dbu}]
  set pin_diodes 0
  set diode_pins [dict create]
  foreach entry $pins {
    lassign $entry inst_name pin_name layer
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] isBlock] || [dict exists $buffered "$inst_name/$pin_name"]} { continue }
    if {[dict exists $diode_pins "$inst_name/$pin_name"]} { continue }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stop "pin $inst_name/$pin_name of the antenna report is not in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin_box [$iterm getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    set near 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] ne $diode_master} { continue }
      set b [[$other getInst] getBBox]
      set dx [expr {([$b xMin] + [$b xMax]) / 2 - $px}]
      set dy [expr {([$b yMin] + [$b yMax]) / 2 - $py}]
      if {abs($dx) + abs($dy) <= $reach} { set near 1; break }
    }
    if {$near} { continue }
    set index $pin_diodes
    while {[$block findInst ${output}_pin_diode_$index] ne "NULL"} { incr index }
    set name ${output}_pin_diode_$index
    set diode [odb::dbInst_create $block $diode_master $name]
    if {$diode eq "NULL"} { stop "diode $name was not created" }
    $diode setLocation $px [[$inst getBBox] yMin]
    $diode setOrient [$inst getOrient]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set diode_pins "$inst_name/$pin_name" [list [$net getName] $name $px $py]
    incr pin_diodes
  }
  puts "antenna: $pin_diodes diodes by cell inputs over the ratio"

  # Legal places for the buffers and diodes; every other cell is locked
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # The nets to route: those of the new diodes and the released ones
  set routed [dict create]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    if {[$inst getMaster] eq $diode_master} { incr diodes }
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
  foreach name $unplugged {
    odb::dbInst_destroy [$block findInst $name]
  }

  # The buffers' and own diodes' nets also get guides over their new pins
  dict for {pin entry} $buffered {
    lassign $entry old_name new_name buffer_name px py
    set b [[$block findInst $buffer_name] getBBox]
    foreach name [list $old_name $new_name] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { stop "net $name of buffer $buffer_name is not in the database" }
      guide_box $net [expr {min($px, [$b xMin])}] [expr {min($py, [$b yMin])}] \
        [expr {max($px, [$b xMax])}] [expr {max($py, [$b yMax])}]
      dict set routed $name $net
    }
  }
  dict for {pin entry} $diode_pins {
    lassign $entry net_name diode_name px py
    set net [$block findNet $net_name]
    set b [[$block findInst $diode_name] getBBox]
    guide_box $net [expr {min($px, [$b xMin])}] [expr {min($py, [$b yMin])}] \
      [expr {max($px, [$b xMax])}] [expr {max($py, [$b yMax])}]
  }
  set removed 0
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      stop "net $name to route has no guides"
    }
  }
  puts "antenna: $diodes diodes and $buffer_count buffers placed on $diode_nets nets, [llength $release] nets released, $removed wires removed"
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
