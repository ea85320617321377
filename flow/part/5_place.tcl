# Partition placement

source flow/common/kit.tcl
source flow/common/part.tcl
source flow/common/rc.tcl
source scripts/check_slack.tcl
set reports $part_build/5_place

read_db $part_build/4_scan.odb
tee -file $reports.sdc.rpt [list read_sdc $part_sdc]
set_dont_use $kit_dont_use
set_routing_layers -signal $part_min_layer-$part_max_layer

# Place for timing and routing
# Without the routing mode the logic beside the spine-edge ports packs to full
# density, and the global routes overflowed Metal4 there.
global_placement -timing_driven -routability_driven -density $part_density -random_seed $part_seed

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports.setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_cell_usage > $reports.cells.rpt
write_check_reports $reports

write_db $part_build/5_place.odb
write_def $part_build/5_place.def
