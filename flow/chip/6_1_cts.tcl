# Chip clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
source flow/common/chip_route.tcl
set reports $results/6_1_cts

read_db $results/5_place.odb
read_sdc $::env(CHIP_SDC)
set_dont_use $chip_dont_use
set_routing_layers -signal $chip_route_min_layer-$chip_route_max_layer

# Build the trees at the slow corner
clock_tree_synthesis -buf_list $chip_clock_buffers \
  -sink_clustering_size $chip_clock_fanout -max_skew $chip_clock_max_skew
detailed_placement

# Load the fast corner and the shift mode, and read the constraints again
# behind the tree
chip_define_scenes $chip_corners
chip_read_sdc_after_tree
estimate_parasitics -placement
chip_report_slack "clock tree" $chip_scenes
report_clock_skew -digits 3
report_clock_latency -digits 3

# Clock the weight SRAM ahead of its read registers
# The macro's clock to output takes 5.15 ns of the 6.4 ns period at the slow
# corner, while its address, data and enable paths keep over 2 ns. Its clock
# pins move up the tree until they lead the earliest read register by
# chip_weight_clock_lead, which the read path gains and the inputs give up.
set weight_macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_64x64*" *]
set weight_clock_pins [get_pins [list [get_full_name $weight_macro]/A_CLK [get_full_name $weight_macro]/A_BIST_CLK]]
set read_clock_pins [get_pins -of_objects [get_cells u_core.u_transform.u_weight_sram.rdata*] -filter "is_register_clock == 1"]
if {[llength $weight_macro] != 1 || [llength $weight_clock_pins] != 2 || [llength $read_clock_pins] != 64} {
  error "weight SRAM: found [llength $weight_macro] macros, [llength $weight_clock_pins] clock pins, [llength $read_clock_pins] read registers"
}
set read_arrival ""
foreach pin $read_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$read_arrival eq "" || $arrival < $read_arrival} {
    set read_arrival $arrival
  }
}
set leaf_net [get_nets -of_objects [lindex $weight_clock_pins 0]]
set net $leaf_net
while 1 {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_arrival [get_property $driver arrival_max_rise]
  if {$read_arrival - $driver_arrival >= $chip_weight_clock_lead} break
  set driver_cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
    error "weight SRAM: no tree net leads the read registers by $chip_weight_clock_lead ns"
  }
  set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
}
# Count one load for the macro: a buffer beside it takes both clock pins below
set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
if {$loads + 1 > $chip_clock_fanout} {
  error "weight SRAM: [get_full_name $net] already drives $loads pins"
}
puts [format "weight SRAM: read registers from %.3f ns, macro clock %.3f ns on [get_full_name $leaf_net], moved to [get_full_name $net] at %.3f ns" \
  $read_arrival [get_property [lindex $weight_clock_pins 0] arrival_max_rise] $driver_arrival]
foreach pin $weight_clock_pins {
  disconnect_pin $leaf_net $pin
  connect_pin $net $pin
}

# Remove the tree buffers that no longer drive anything
set net $leaf_net
while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
  set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set upstream [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  puts "weight SRAM: removing [get_full_name $driver_cell]"
  delete_instance $driver_cell
  delete_net $net
  set net $upstream
}

# Drive the macro's clock pins from a buffer beside them
# The net so found can end 100 um and more from the macro's pins and drive
# four tree buffers besides, which left 255 ps of slew at the pins at the
# slow corner against the limit of 150 ps (run chip-r122-1).
set pin_box [[[[ord::get_db_block] findInst [get_full_name $weight_macro]] findITerm A_CLK] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set weight_clock_buffer [insert_buffer -buffer_cell $chip_weight_clock_buffer -load_pins $weight_clock_pins \
  -location [list [expr {$pin_x + $chip_weight_clock_reach}] $pin_y] -buffer_name weight_clock -net_name weight_clock]
puts [format "weight SRAM: clock pins at (%.1f, %.1f) um driven by [get_full_name $weight_clock_buffer]" $pin_x $pin_y]

estimate_parasitics -placement
puts [format "weight SRAM: macro clock now %.3f ns" [get_property [lindex $weight_clock_pins 0] arrival_max_rise]]

# Repair setup in both modes at both corners
repair_timing -setup -setup_margin $chip_setup_margin
detailed_placement

# Repair hold in both modes at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $chip_hold_margin
detailed_placement

# Put diodes at the partitions' pins
chip_protect_partitions
global_connect
detailed_placement
check_placement

# Report
estimate_parasitics -placement
chip_report_slack "repaired" $chip_scenes
report_design_area
chip_write_path_reports $reports $chip_scenes
report_cell_usage > $reports.cells.rpt

write_db $results/6_1_cts.odb
write_def $results/6_1_cts.def
