# Power of one level at one corner

set power_level $::env(POWER_LEVEL)
set power_inputs $::env(POWER_INPUTS)
set kit_corner $::env(POWER_CORNER)
source flow/common/kit.tcl
set io_libs {typ sg13g2_io_typ_1p2V_3p3V_25C slow sg13g2_io_slow_1p08V_3p0V_125C}

# Read the routed netlist with its constraints and parasitics
# The copied SPEF of each corner is the one that the flow scaled to that corner.
if {$power_level eq "chip"} {
  read_lef $kit_platform/lef/sg13g2_io.lef
  read_lef $power_inputs/ecd_part.lef
  read_liberty $kit_platform/lib/[dict get $io_libs $kit_corner].lib
  read_liberty $power_inputs/ecd_part_$kit_corner.lib
  read_verilog $power_inputs/ecd_chip.v
  link_design ecd_chip
  read_sdc sdc/ecd_chip_func.sdc
  read_spef $power_inputs/ecd_chip.$kit_corner.spef
} else {
  read_verilog $power_inputs/ecd_part.v
  link_design ecd_part
  read_sdc sdc/ecd_part_func.sdc
  read_spef $power_inputs/ecd_part.$kit_corner.spef
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Annotate the simulated activity, if there is any
if {$::env(POWER_ACTIVITY) ne ""} {
  puts "power: $power_level at $kit_corner, activity from $::env(POWER_ACTIVITY), scope $::env(POWER_SCOPE)"
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
  report_activity_annotation
  report_activity_annotation -report_unannotated > $::env(POWER_ACTIVITY).$kit_corner.unannotated
} else {
  puts "power: $power_level at $kit_corner without activity"
}

report_power -digits 6
