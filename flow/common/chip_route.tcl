# Chip top, clock tree to final layout

# Corners
# Each corner reads the cells, pads, weight SRAM and the partition's own view
# of that corner. The kit's extraction rules are nominal, so each corner's
# parasitics scale the capacitance by the spread that sign-off takes.
set chip_corners {slow fast}
set chip_corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
set chip_part_libs [dict create slow $::env(PART_LIB) fast $::env(PART_FAST_LIB)]
source flow/common/chip_extract.tcl

# Modes
# Scan shift is timed beside the function from the clock tree on, so that
# every repair pads the shift paths' hold while it keeps the function's setup.
# A function scene takes its corner's name, a shift scene adds _shift.
set chip_modes [dict create func $::env(CHIP_SDC) shift $::env(CHIP_SHIFT_SDC)]
proc chip_scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${corner}_$mode"}
}
set chip_scenes {}
foreach mode [dict keys $chip_modes] {
  foreach corner $chip_corners {
    lappend chip_scenes [chip_scene $mode $corner]
  }
}

# Clock tree
# Liberty's fanout limit of 8 binds clock nets too. The partitions' clock pins
# are balanced by the insertion delay of their views.
set chip_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set chip_clock_fanout 8
set chip_clock_max_skew 0.1
# The weight SRAM's clock pins lead its read registers by at least this much
# at the slow corner.
set chip_weight_clock_lead 0.3
set chip_weight_clock_buffer sg13g2_buf_8
set chip_weight_clock_reach 20.0
set chip_dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
}

# Repair
# The weight SRAM's inputs have long hold times (0.38 ns at the fast corner),
# so hold is repaired to 0.14 ns on the tree's and the global routes'
# estimates. Hold cells added there are placed with the rest, while 1,200
# added by the ECO on the routed layout crowded the SRAM's pin band and cost
# setup on the rerouted nets (run chip-r12-1). Setup is repaired to 0.3 ns
# behind the tree, because the global routes took up to 0.27 ns from the
# transform's product paths, more than the repair there won back without
# buffering (run chip-r123-1).
set chip_setup_margin 0.3
set chip_hold_margin 0.12

# The global routes are repaired to more setup than the ECO's margin below,
# because detailed routing can take 0.09 ns from a transform product path,
# and the ECO's repair on the extracted wires then finds no move that pays
# for its area and reroutes some 900 nets for nothing. The repair skips
# buffering, which otherwise added some 1,050 buffers and took the rows past
# 65% (run chip-r122-1).
set chip_route_setup_margin 0.35

# The ECO on the routed layout repairs the extracted wires to these margins.
# The top keeps release 1.0.1's slack, +0.236 ns of setup and +0.083 ns of
# hold in sign-off. With the LEF's via resistance the flow reads hold as
# sign-off does and setup 30 to 50 ps below it, so each margin sits about
# 20 ps above its goal (run chip-r12-1).
set chip_eco_setup_margin 0.26
set chip_eco_hold_margin 0.1
set chip_eco_rounds 2

# Antenna protection of the partitions
set chip_antenna_cell sg13g2_antennanp
set chip_antenna_margin 30
set chip_antenna_rounds 3

# Routing
set chip_route_min_layer Metal2
set chip_route_max_layer Metal5
set chip_route_adjustments {Metal2 0.0 Metal3 0.15 Metal4 0.0 Metal5 0.0}
set chip_route_least_setup -0.064
set chip_route_congestion_rounds 100

# Fill
set chip_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Read the other corner's views and make a scene of each corner in each mode
# The first set_mode takes over the default mode and drops the constraints
# read before the tree, so chip_read_sdc_after_tree must follow.
proc chip_define_scenes {corners} {
  global platform chip_corner_libs chip_part_libs chip_modes
  foreach corner $corners {
    set libs($corner) {}
    foreach name [dict get $chip_corner_libs $corner] {
      lappend libs($corner) [chip_lib $name]
    }
    lappend libs($corner) [dict get $chip_part_libs $corner]
    if {$corner ne "slow"} {
      foreach lib $libs($corner) {
        read_liberty $lib
      }
    }
  }
  foreach mode [dict keys $chip_modes] {
    set_mode $mode
  }
  foreach mode [dict keys $chip_modes] {
    foreach corner $corners {
      define_scene [chip_scene $mode $corner] -mode $mode -liberty $libs($corner)
    }
  }
  set_mode func
}

# Read each mode's constraints again behind a built tree
proc chip_read_sdc_after_tree {} {
  global chip_modes
  set ::clock_tree_built 1
  dict for {mode sdc} $chip_modes {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Read an extracted SPEF once for each scene, scaled to its RC corner
proc chip_read_spef {spef scenes} {
  global chip_capacitance_scale
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "chip_read_spef: $spef does not count capacitance in 1 PF"
  }
  foreach scene $scenes {
    set corner [lindex [split $scene _] 0]
    set scaled [file rootname $spef].$corner.spef
    if {![info exists written($corner)]} {
      set scale [dict get $chip_capacitance_scale $corner]
      set out [open $scaled w]
      puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
      close $out
      set written($corner) 1
    }
    read_spef -corner $scene $scaled
  }
}

# Take out the hold cells that a setup path needs back
# Hold repair pads a path on the clock tree's estimates, and the routes can
# leave it far above its hold margin while its setup misses its own. The
# reset paths from rst_n are such paths: the shift mode's removal checks pad
# them, and the function mode bounds them to one period. Each hold cell on a
# path under the setup margin goes, worst path first, where the path keeps
# the hold margin without the cell's delay.
proc chip_trim_hold_cells {setup_margin hold_margin} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    if {![string match sg13g2_dlygate* [get_property $inst ref_name]]} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup < $setup_margin} {
      lappend candidates [list $setup [get_full_name $inst]]
    }
  }
  set removed {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} continue
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $output slack_max] >= $setup_margin} continue
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - $delay < $hold_margin} continue
    remove_buffers [list $name]
    lappend removed $name
  }
  puts "trim: [llength $removed] of [llength $candidates] hold cells on paths under $setup_margin ns taken out"
  return $removed
}

# Print setup and hold slack of each scene
proc chip_report_slack {label scenes} {
  foreach scene $scenes {
    puts [format "slack: %-14s %-10s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" \
      $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Write the path reports of each scene
proc chip_write_path_reports {prefix scenes} {
  foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $prefix.setup.$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $prefix.hold.$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
}

# Count the entries of a router or congestion report
proc chip_count_violations {report} {
  if {![file exists $report]} {
    error "chip_count_violations: $report was not written"
  }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# Protect the partitions' pins against antenna charge
# The partition's abstract gives only part of the charge on a net across its
# edge, so each partition input, and each gate that a partition output drives,
# gets a diode of its own beside it. A pin counts as protected while a diode
# on its net lies within chip_antenna_reach; with add 0 the missing ones are
# only counted. The reach is wide because the pins of partition 0 face the
# weight SRAM, and their nearest rows lie across it and its pin band, up to
# 150 um away.
set chip_antenna_reach 160.0
proc chip_protect_partitions {{add 1}} {
  global chip_antenna_cell chip_antenna_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $chip_antenna_cell]
  set reach [expr {$chip_antenna_reach * $dbu}]

  # Pins to protect: partition inputs, and gates behind partition outputs
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecd_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && [$sink_master getType] eq "CORE"
              && [$sink_master getName] ne $chip_antenna_cell} {
            lappend pins $sink
          }
        }
      }
    }
  }

  set missing 0
  set added 0
  set index 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne $chip_antenna_cell} continue
      lassign [[$other getInst] getLocation] ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    incr missing
    if {!$add} continue
    while {[$block findInst "part_antenna_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "part_antenna_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts "antenna: [llength $pins] partition pins and gates behind them, $missing unprotected, $added diodes added"
  return [expr {$missing - $added}]
}
