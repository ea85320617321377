# Chip global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
source flow/common/chip_route.tcl
set reports $results/6_2_route

read_db $results/6_1_cts.odb
chip_define_scenes $chip_corners
chip_read_sdc_after_tree
set_dont_use $chip_dont_use
set_extraction_rules_file $chip_rcx_rules

# Route globally
# The router writes its congestion report only where gcells overflow.
set_routing_layers -signal $chip_route_min_layer-$chip_route_max_layer
foreach {layers adjustment} $chip_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $reports.congestion.rpt
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations $chip_route_congestion_rounds -verbose

# Judge the global routes before detailed routing
estimate_parasitics -global_routing
chip_report_slack "global route" $chip_scenes
set overflow 0
if {[file exists $reports.congestion.rpt]} {
  set overflow [chip_count_violations $reports.congestion.rpt]
}
puts "route: $overflow gcells over capacity after global routing"
if {$overflow > 0} {
  error "route: global routing left $overflow gcells over capacity, see [file tail $reports].congestion.rpt"
}

# Repair what the global routes took from setup and from the hold margin
# The repair rebuilds no logic (the tools' options): cones rebuilt here were
# legalized away from their routes, and a product path lost 0.5 ns on the
# rerouted wires.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < $chip_route_setup_margin || $hold < $chip_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $chip_route_setup_margin -skip_buffering {*}$::env(CHIP_ROUTE_REPAIR_OPTIONS)
  repair_timing -hold -hold_margin $chip_hold_margin
  chip_protect_partitions
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  chip_report_slack "repaired" $chip_scenes
}
if {[worst_slack -max] < $chip_route_least_setup || [worst_slack -min] < 0.0} {
  chip_write_path_reports $reports $chip_scenes
  error "route: timing is too far from met on the global routes to route in detail"
}

# Protect gates against antenna charge
repair_antennas $chip_antenna_cell -ratio_margin $chip_antenna_margin
check_placement

# Route in detail, and repair antennas left on the wires
detailed_route -output_drc $reports.drc.rpt -verbose 1
for {set round 1} {$round <= $chip_antenna_rounds} {incr round} {
  set antennas [check_antennas -report_file $reports.antenna.rpt]
  if {$antennas == 0} {
    break
  }
  puts "route: round $round repairs $antennas antenna violations"
  repair_antennas $chip_antenna_cell -ratio_margin $chip_antenna_margin
  detailed_route -output_drc $reports.drc.rpt -verbose 1
}
set violations [chip_count_violations $reports.drc.rpt]
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "route: detailed routing left $violations violations and $antennas antenna violations"
}

# Write the routes before extraction, which drops the router's patches
write_db $results/6_2_route.odb
write_def $results/6_2_route.def

# Time the routed wires in both modes at both corners
chip_extract $reports.spef
chip_read_spef $reports.spef $chip_scenes
chip_report_slack "routed" $chip_scenes
report_clock_skew -digits 3
chip_write_path_reports $reports $chip_scenes
report_design_area
