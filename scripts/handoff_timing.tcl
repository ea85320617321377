# Hand-off timing of one level, mode and corner

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set corners $::env(TIMING_LOAD_CORNERS)
set handoff $::env(TIMING_DIR)
set sdc $::env(TIMING_SDC)
set project [expr {$::env(TIMING_KIND) eq "project"}]
set out $::env(TIMING_OUT)
set started [clock milliseconds]

# Print progress, or stop on a fault
proc note {text} {
  puts "timing $::level $::mode $::corner $::env(TIMING_KIND): $text ([format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s)"
}

proc stop {text} {
  puts "FAIL: timing $::level $::mode $::corner $::env(TIMING_KIND): $text"
  exit 1
}

# Run a command and stop on any warning it prints, but those allowed
proc quiet {what command {allowed {^$}}} {
  if {[catch {with_output_to_variable text $command} message]} {
    stop "$what: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp $allowed $line]} {
      stop "$what: $line"
    }
  }
}

# Read the netlist with the Liberty and parasitics of each corner loaded
if {$corner ni $corners} {
  stop "the corner $corner is not among those loaded ($corners)"
}
foreach loaded $corners {
  set libs($loaded) $::env(TIMING_LIBS_$loaded)
  foreach lib $libs($loaded) {
    quiet "read $lib" [list read_liberty $lib]
  }
}
quiet "read the netlist" [list read_verilog $handoff/$level.v]

# The pad ring's corner and filler cells have no timing view.
quiet "link $level" [list link_design $level] {module sg13g2_(Corner|Filler\d+) not found}
if {[llength $corners] > 1} {
  foreach loaded $corners {
    define_scene $loaded -liberty $libs($loaded)
  }
  foreach loaded $corners {
    quiet "read ${level}_$loaded.spef" [list read_spef -corner $loaded $handoff/${level}_$loaded.spef]
  }
  set scene [list -scenes $corner]
} else {
  quiet "read ${level}_$corner.spef" [list read_spef $handoff/${level}_$corner.spef]
  set scene {}
}
note "read $level.v, [llength [get_libs *]] libraries and the parasitics of [join $corners {, }]"

# Read the constraints
# The project's are read as the layout flow reads them behind the clock tree,
# where the sign-off helper picks its register over every corner loaded. The
# hand-off's are read as they are.
if {$project} {
  set ::clock_tree_built 1
}
quiet "read $sdc" [list read_sdc $sdc]
if {$project} {
  set_propagated_clock [all_clocks]
}
note "read $sdc"

# Find the worst slack of a query, or "none" without a path
proc worst {args} {
  set slack none
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set value [get_property $path slack]
    if {[string is double -strict $value] && ($slack eq "none" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

# Trace each endpoint and port that check_setup lists
# An asynchronous input that only set_max_delay bounds, and a forwarded
# clock's port, are listed there too, so each item is traced again for a
# path that stays unconstrained. Other warnings are kept for comparison.
with_output_to_variable setup_text {check_setup -verbose}
set listed 0
set open_items {}
set warnings {}
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: .*(input|output) ports? missing} $line -> direction]} {
    set section "$direction ports missing"
    continue
  } elseif {[regexp {^Warning: .*unconstrained endpoints?} $line]} {
    set section "unconstrained endpoints"
    continue
  } elseif {[regexp {^Warning: (.*)$} $line -> warning]} {
    set section other
    lappend warnings $warning
    continue
  } elseif {![string match "  *" $line]} {
    set section ""
    continue
  }
  if {$section eq ""} continue
  incr listed
  if {$section eq "other"} continue
  set name [string trim $line]
  set pattern [string map {[ \\[ ] \\]} $name]
  set port [get_ports -quiet $pattern]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} continue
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
  with_output_to_variable traced $trace
  if {[regexp {group unconstrained} $traced] || ![regexp {\((MET|VIOLATED)\)} $traced]} {
    lappend open_items "$name ($section)"
  }
}
set open_items [lsort -unique $open_items]
note "check_setup lists $listed items, [llength $open_items] left unconstrained"

# Write the figures of the corner
set setup [worst -path_delay max {*}$scene]
set hold [worst -path_delay min {*}$scene]
set port_setup [worst -path_delay max {*}$scene -from [all_inputs -no_clocks]]
set into_setup [worst -path_delay max {*}$scene -to [all_outputs]]
set port_hold [worst -path_delay min {*}$scene -from [all_inputs -no_clocks]]
set into_hold [worst -path_delay min {*}$scene -to [all_outputs]]
foreach {name value} [list port_setup $into_setup port_hold $into_hold] {
  if {$value ne "none" && ([set $name] eq "none" || $value < [set $name])} {
    set $name $value
  }
}
set handle [open $out w]
puts $handle "corner $corner setup $setup hold $hold port_setup $port_setup port_hold $port_hold listed $listed unconstrained [llength $open_items]"
note "setup $setup, hold $hold, port paths $port_setup and $port_hold"
foreach item $open_items {
  puts $handle "open $item"
}
foreach warning $warnings {
  puts $handle "warning $warning"
}
close $handle
note "wrote $out"
