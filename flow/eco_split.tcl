# =============================================================================
# eco_split.tcl    A buffer for each net over a slew or capacitance limit
# =============================================================================

# Pins over a limit at any corner, read from the checks' report. The number
# read must equal the checker's own counts, or the stage stops.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $expected} {
    error "eco: read [llength $pins] pins over a limit from the report, the checker counts $expected"
  }
  return $pins
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Output nets of the cells that the repair added, whose driver lies more
# than span_um from one of its loads
# Such a net has no extracted wire, so the repair sized its driver on no
# load. In run r54 the second round put a buf_6 beside the driver of an SRAM
# address net, 733 um of wire from the pin, which then had 0.666 ns at ss
# against its 0.5 ns limit, and no later step judged it.
proc long_new_nets {before span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [iterm_xy $iterm] x0 y0
      set span 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [iterm_xy $load] x y
          set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
        }
      }
      if {$span > $span_um * $dbu} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          error "eco: pin [$inst getName]/[[$iterm getMTerm] getName] of a new cell is not in the timer"
        }
        lappend nets [get_nets -of_objects $pin]
      }
    }
  }
  return $nets
}

# Nets of those pins, and the given nets, with one driving cell and no port
# or clock; a buffer halfway between the driver and the centre of the loads
proc split_slow_nets {buffer_cell prefix {more_nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach net [get_nets -of_objects [get_pins -hierarchical */CLK]] {
    dict set clock_nets [get_full_name $net] 1
  }
  set nets [dict create]
  foreach sta_net $more_nets {
    set name [get_full_name $sta_net]
    if {![dict exists $clock_nets $name]} {
      dict set nets $name $sta_net
    }
  }
  foreach pin [limit_violators] {
    set sta_net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$sta_net eq ""} {
      continue
    }
    set name [get_full_name $sta_net]
    if {![dict exists $clock_nets $name]} {
      dict set nets $name $sta_net
    }
  }
  set split 0
  dict for {name sta_net} $nets {
    # The database spells bus bits with escaped brackets, so the net is
    # looked up through the timer's object, not by its name.
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || $net eq ""} {
      error "eco: net $name of a pin over a limit is not in the database"
    }
    if {[llength [$net getBTerms]] > 0} {
      puts "eco: net $name left as it is (port net)"
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      puts "eco: net $name left as it is ([llength $driver] drivers, [llength $loads] loads)"
      continue
    }
    lassign [iterm_xy [lindex $driver 0]] x0 y0
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [iterm_xy $load] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {($x0 + $sx / double([llength $loads])) / 2.0 / $dbu}]
    set y [expr {($y0 + $sy / double([llength $loads])) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] \
      -buffer_name ${prefix}_split_$split -net_name ${prefix}_splitnet_$split
    puts "eco: net $name ([llength $loads] loads) split by ${prefix}_split_$split at [format {%.1f %.1f} $x $y]"
    incr split
  }
  puts "eco: $split nets split"
  return $split
}
