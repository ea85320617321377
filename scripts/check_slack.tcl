# Placed-stage reports for the slack check

proc write_check_reports {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Write the worst setup slack and its total
  tee -file $prefix.slack.rpt -quiet {report_worst_slack -max -digits 3}
  tee -file $prefix.slack.rpt -append -quiet {report_tns -digits 3}

  # List gaps in the constraints
  # check_setup counts an asynchronous input that only set_max_delay bounds,
  # and a forwarded clock's port, as unconstrained, so each item it names
  # is traced again for a path that stays unconstrained, up to 200 of them.
  tee -variable setup_text -quiet {check_setup -verbose}
  set handle [open $prefix.constraints.rpt w]
  puts -nonewline $handle $setup_text
  set section ""
  set open_items {}
  set bounded 0
  foreach line [split $setup_text "\n"] {
    # Take the singular forms too, which a lone gap prints
    if {[regexp {^Warning: .* (input|output) ports? missing} $line -> direction]} {
      set section "$direction ports missing"
      continue
    } elseif {[regexp {^Warning: .* unconstrained endpoints?} $line]} {
      set section "unconstrained endpoints"
      continue
    } elseif {![string match "  *" $line]} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    set name [string trim $line]
    if {$bounded + [llength $open_items] >= 200} {
      lappend open_items "$name ($section, not traced past 200 items)"
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $pattern]
    if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
      incr bounded
      continue
    }
    if {$section eq "input ports missing" && $port ne ""} {
      set trace [list report_checks -from $port -unconstrained -path_delay max -format end -group_path_count 100000]
    } else {
      set object [expr {$port ne "" ? $port : [get_pins -quiet $pattern]}]
      if {$object eq ""} {
        lappend open_items "$name (not found to trace)"
        continue
      }
      set trace [list report_checks -to $object -unconstrained -path_delay max -format end]
    }
    tee -variable traced -quiet $trace
    if {[regexp {group unconstrained} $traced] || ![regexp {\((MET|VIOLATED)\)} $traced]} {
      lappend open_items "$name ($section)"
    } else {
      incr bounded
    }
  }
  puts $handle "bounded by exceptions or forwarded clocks: $bounded"
  puts $handle "left unconstrained: [llength [lsort -unique $open_items]]"
  foreach item [lsort -unique $open_items] {
    puts $handle "  $item"
  }
  close $handle

  set report [open $prefix.legal.rpt w]

  # Check the cells' placement
  # A clean check writes no fault file, so an old one is removed first.
  file delete $prefix.placement.rpt
  if {[catch {check_placement -verbose -report_file_name $prefix.placement.rpt} message]} {
    puts $report "check_placement: failed ($message), see [file tail $prefix].placement.rpt"
  } else {
    puts $report "check_placement: clean"
  }

  # Check the macros against the core, the grid and each other
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  puts $report "macros: [llength $macros] placed, [llength $faults] illegal"
  foreach fault $faults {
    puts $report "  $fault"
  }

  # Count the supply pins left off a net
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts $report "unconnected supply pins: [llength $open_pins]"
  foreach pin [lrange $open_pins 0 19] {
    puts $report "  $pin"
  }
  close $report
  puts "reports: wrote $prefix.slack.rpt, .constraints.rpt and .legal.rpt"
}
