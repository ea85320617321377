# Chip placement

source [file join [file dirname [info script]] setup.tcl]
source scripts/check_slack.tcl
set reports $results/5_place
read_db $results/4_scan.odb
tee -file $reports.sdc.rpt [list read_sdc $::env(CHIP_SDC)]
set_routing_layers -signal Metal1-Metal5

# Place for timing
global_placement -timing_driven -density 0.80

# Repair slew, load and fanout
# Case analysis holds the mode pins' nets constant, and the timer then skips
# their slew, so they are repaired with it lifted. One inverter drove the
# partitions' scan_en across the core at 2.8 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports.setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_cell_usage > $reports.cells.rpt
write_check_reports $reports
save_stage 5_place
