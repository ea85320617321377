# IHP SG13G2 kit views

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists kit_corner]} {
  set kit_corner slow
}
set kit_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set kit_sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit_srams {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Take the flow platform's views, as sign-off does, but the kit's own Liberty
# of every SRAM. The platform's copies give the read-data pins a capacitance
# limit of 6.4e-14 in units of pF, where the kit's give 0.064 pF.
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_lefs [list $kit_platform/lef/sg13g2_stdcell.lef]
set kit_libs [list $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corner_names $kit_corner].lib]
set kit_sram_libs $kit_dir/sg13g2_sram/lib
foreach sram $kit_srams {
  set corner [dict get $kit_sram_corner_names $kit_corner]
  foreach folder [list $kit_platform $kit_dir/sg13g2_sram] {
    if {[file exists $folder/lef/$sram.lef]} {
      lappend kit_lefs $folder/lef/$sram.lef
      break
    }
  }
  lappend kit_libs $kit_sram_libs/${sram}_$corner.lib
}

# Read the views
read_lef $kit_tech_lef
foreach lef $kit_lefs {
  read_lef $lef
}
foreach lib $kit_libs {
  read_liberty $lib
}

# Cells that layout never picks
set kit_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
}
set kit_site CoreSite
set kit_row_height 3.78
set kit_site_width 0.48
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_hold_cell sg13g2_dlygate4sd3_1
set kit_clock_buffer sg13g2_buf_8
set kit_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set kit_scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
