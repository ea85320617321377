# Channel partition, clock tree to sign-off views

# Corners
# Repair reads the slow and the fast corner together. The kit's extraction
# rules are nominal, so each corner's parasitics scale the capacitance by the
# spread that sign-off takes for max and min RC.
set part_corners {slow fast}
set part_rcx_rules $kit_platform/IHP_rcx_patterns.rules
set part_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Clock tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters take
# eight sinks at most. Without a skew bound the tree builder spends skew on
# data paths, which the port budgets do not allow for.
set part_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set part_clock_fanout 8
set part_clock_max_skew 0.1

# Repair
set part_setup_margin 0.0

# Routing
# Signals keep off Metal1, which holds the cells' pins and rails. Detailed
# routing starts only with setup within 1% of the period on the global routes.
set part_route_min_layer Metal2
set part_route_adjustments {Metal2-Metal3 0.3 Metal4-Metal5 0.15}
set part_route_least_setup -0.064
set part_antenna_cell sg13g2_antennanp
set part_antenna_margin 30
set part_antenna_rounds 3

# Views
set part_view_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Liberty files of one corner, macros last
proc part_corner_libs {corner} {
  global kit_platform kit_sram_libs kit_srams kit_corner_names kit_sram_corner_names
  set libs [list $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corner_names $corner].lib]
  foreach sram $kit_srams {
    lappend libs $kit_sram_libs/${sram}_[dict get $kit_sram_corner_names $corner].lib
  }
  return $libs
}

# Read the other corners beside kit.tcl's and make a scene of each
proc part_define_scenes {corners} {
  global kit_corner kit_libs
  foreach corner $corners {
    if {$corner eq $kit_corner} {
      set libs($corner) $kit_libs
      continue
    }
    set libs($corner) [part_corner_libs $corner]
    foreach lib $libs($corner) {
      read_liberty $lib
    }
  }
  foreach corner $corners {
    define_scene $corner -liberty $libs($corner)
  }
}

# Read an extracted SPEF once for each scene, scaled to its RC corner
proc part_read_spef {spef corners {folder ""}} {
  global part_capacitance_scale
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "part_read_spef: $spef does not count capacitance in 1 PF"
  }
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  foreach corner $corners {
    set scale [dict get $part_capacitance_scale $corner]
    set scaled $folder/[file rootname [file tail $spef]].$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    if {[llength $corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

# Print setup and hold slack of each scene
proc part_report_slack {label corners} {
  foreach corner $corners {
    puts [format "slack: %-14s %-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" \
      $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Count the entries of a router or congestion report
proc part_count_violations {report} {
  if {![file exists $report]} {
    error "part_count_violations: $report was not written"
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}
