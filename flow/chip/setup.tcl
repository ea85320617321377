# Chip libraries and corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(CHIP_RESULTS)
file mkdir $results

# Read the flow platform's views, as sign-off does
# The kit's own technology LEF names via rules (viaTop1Array) that the
# platform's lacks, so a DEF written on it cannot be read back by sign-off.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)

# Take the kit's own Liberty of the weight SRAM. The platform's copy gives
# its read-data pins a capacitance limit of 6.4e-14 in units of pF, where the
# kit's gives 0.064 pF.
proc chip_lib {name} {
  global platform
  if {[string match RM_* $name]} {
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$name.lib
  }
  return $platform/lib/$name.lib
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty [chip_lib RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C]
read_liberty $::env(PART_LIB)

# Load a checkpoint, or start from the netlist
proc load_stage {name} {
  global results
  read_db $results/$name.odb
  read_sdc $::env(CHIP_SDC)
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Keep pads and the platform's barred cells out of repair
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source $platform/setRC.tcl
