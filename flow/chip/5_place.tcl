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
estimate_parasitics -placement
repair_design

# Drive the partitions' mode pins strongly
# Case analysis holds these nets constant in every mode, so repair never
# sizes their drivers, and one inverter drove the four partitions' scan_en
# across the core at 2.9 ns against their limit of 2.5 ns.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecd_part"} continue
  foreach pin {scan_en test_mode} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[regexp {^sg13g2_(inv|buf)_(\d+)$} [[$cell getMaster] getName] -> kind drive] && $drive < 8} {
      $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
      puts "place: [$cell getName] drives [$inst getName]/$pin as sg13g2_${kind}_8"
    }
  }
}
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Repair the slews of the buffers that setup repair added
# Setup repair adds its buffers without a slew check. One sg13g2_buf_1 on
# the scan enable drove flops 1.4 mm away, at 2.61 ns against their 2.507 ns
# on the sign-off extraction (run chip-signoff-11). The margin covers the
# few percent by which that extraction reads long nets slower.
estimate_parasitics -placement
repair_design -slew_margin 10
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
