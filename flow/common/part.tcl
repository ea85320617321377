# Channel partition settings

set part_top ecd_part
set part_build $::env(BUILD_DIR)
set part_sdc $::env(SDC_FILE)

# Outline
set part_utilization 0.62
set part_aspect 1.1
set part_core_margin 3.36
set part_halo 10.0
set part_chip_core_height 2147.04
set part_column_channel 30.0

# Width
# Set from the routed partition at 885.60 um, whose cells took 421,447 um2
# (fillers aside), so that they fill 62% of the rows. The floorplan's own
# estimate of the width is only printed beside it.
if {![info exists ::env(PART_WIDTH)]} {
  set ::env(PART_WIDTH) 911.04
}

# Macros, found by master and instance path
set part_segment_master RM_IHPSG13_1P_256x64_c2_bm_bist
set part_table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set part_carrier_path *carrier*
set part_temperature_path *temp*

# Routing
set part_min_layer Metal1
set part_max_layer Metal5
set part_pin_layer Metal3
set part_pin_pitch 3.36
set part_group_gap 16.8
set part_track_x_pitch 0.48
set part_track_y_pitch 0.42

# Power grid
set part_rail_width 0.44
set part_strap_layer TopMetal1
set part_strap_width 4.0
set part_strap_pitch 75.6
# The chip's ring crosses the outer 30 um of each partition on TopMetal1, and
# pdngen cuts the ring wherever a partition strap lies under it, so the first
# strap keeps 10 um clear of that band.
set part_strap_offset 40.0
set part_macro_strap_layer Metal5
set part_macro_strap_width 2.0
set part_macro_strap_pitch 15.0

# Scan
set part_scan_chains 2

# Placement
set part_density 0.70
# The flow's wire values give each via a tenth of the technology LEF's
# resistance, so its hold at the SRAM inputs reads about 30 ps above
# sign-off's, where long clock wires feed the SRAMs. The margin covers that.
set part_hold_margin 0.14
set part_seed 1

# Ports on the spine edge, south to north, grouped by interface; a bus
# name stands for its bits, lowest first
set part_pin_groups {
  samples {smp_valid smp_channel smp_data smp_gap pwm_phase
           period_valid period_zero period_last period_late
           ref_valid ref_zero ref_last ref_late}
  control {part_id rst_n core_clk test_mode scan_en scan_in scan_out}
  config  {cfg_valid cfg_write cfg_addr cfg_wdata cfg_ready cfg_rdata cfg_error}
  bist    {bist_start bist_done bist_fail}
  results {res_valid res_channel res_data res_good}
}
