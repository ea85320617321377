# Chip timing ECO on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source flow/common/chip_route.tcl
set reports $results/6_3_eco

read_db $results/6_2_route.odb
chip_define_scenes $chip_corners
chip_read_sdc_after_tree
set_dont_use $chip_dont_use
set_extraction_rules_file $chip_rcx_rules
set_routing_layers -signal $chip_route_min_layer-$chip_route_max_layer
foreach {layers adjustment} $chip_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Time the routed wires
chip_extract $reports.routed.spef
chip_read_spef $reports.routed.spef $chip_scenes
chip_report_slack "routed" $chip_scenes

# Note every cell's master, place and nets
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Repair in place only what misses its margin on the extracted wires
# Detailed routing moved the slow corner's setup by up to 0.2 ns from the
# global routes' estimate in either direction, so the last repair is made on
# the extracted routes. The first round's hold cells at the weight SRAM's
# pins read up to 0.07 ns less hold once routed, and a second round, which
# touches far fewer nets, mends that (run chip-r12-1).
set block [ord::get_db_block]
for {set round 1} {$round <= $chip_eco_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= $chip_eco_setup_margin && $hold >= $chip_eco_hold_margin} {
    puts "eco: every scene meets its margin after [expr {$round - 1}] rounds"
    break
  }
  set before [cell_states]
  global_route -start_incremental
  chip_trim_hold_cells $chip_eco_setup_margin $chip_eco_hold_margin

  # Repair setup, then hold at the ends that miss its margin only
  # The setup repair changes a few cells at a time (the tools' options):
  # sizing every cell together took each move back on the transform's
  # products and still unrouted some 1,000 nets, which cost 0.054 ns (run
  # chip-r123-1).
  # Hold repair otherwise pads every end that meets hold narrowly, and on
  # the reset paths from rst_n it put back 1.5 ns at the fast corner that
  # the trim had taken out, and 3.8 ns at the slow one.
  repair_timing -setup -setup_margin $chip_eco_setup_margin {*}$::env(CHIP_ECO_REPAIR_OPTIONS)
  repair_timing -hold -hold_margin $chip_eco_hold_margin -hold_missed_only
  detailed_placement
  check_placement

  # Unroute every net of a cell that is new, resized, moved or rewired
  set after [cell_states]
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: round $round, [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, $unrouted nets unrouted"
  global_route -end_incremental

  # Route the touched nets again, and repair antennas on them
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  for {set antenna_round 1} {$antenna_round <= $chip_antenna_rounds} {incr antenna_round} {
    set antennas [check_antennas -report_file $reports.antenna.rpt]
    if {$antennas == 0} {
      break
    }
    puts "eco: antenna round $antenna_round repairs $antennas antenna violations"
    repair_antennas $chip_antenna_cell -ratio_margin $chip_antenna_margin
    detailed_route -output_drc $reports.drc.rpt -verbose 1
  }
  set violations [chip_count_violations $reports.drc.rpt]
  set antennas [check_antennas -report_file $reports.antenna.rpt]
  puts "eco: round $round, $violations router violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    error "eco: routing left $violations violations and $antennas antenna violations"
  }

  # Time the new wires
  chip_extract $reports.round$round.spef
  chip_read_spef $reports.round$round.spef $chip_scenes
  chip_report_slack "eco round $round" $chip_scenes
}

# Write the routes before extraction, which drops the router's patches
write_db $results/6_3_eco.odb
write_def $results/6_3_eco.def

# Time the final wires
chip_extract $reports.spef
chip_read_spef $reports.spef $chip_scenes
chip_report_slack "eco" $chip_scenes
chip_write_path_reports $reports $chip_scenes
report_design_area
