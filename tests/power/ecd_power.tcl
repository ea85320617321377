# Power of one level at the typical corner

set power_level $::env(POWER_LEVEL)
set power_inputs $::env(POWER_INPUTS)
set kit_corner typ
source flow/common/kit.tcl

# Read the routed netlist with its constraints and parasitics
# The extracted SPEF is the typical one, since the flow scales it by 1.0 there.
if {$power_level eq "chip"} {
  read_lef $kit_platform/lef/sg13g2_io.lef
  read_lef $power_inputs/ecd_part.lef
  read_liberty $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty $power_inputs/ecd_part_typ.lib
  read_verilog $power_inputs/ecd_chip.v
  link_design ecd_chip
  read_sdc sdc/ecd_chip_func.sdc
  read_spef $power_inputs/ecd_chip.spef
} else {
  read_verilog $power_inputs/ecd_part.v
  link_design ecd_part
  read_sdc sdc/ecd_part_func.sdc
  read_spef $power_inputs/ecd_part.spef
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Annotate the simulated activity, if there is any
if {$::env(POWER_ACTIVITY) ne ""} {
  puts "power: $power_level activity from $::env(POWER_ACTIVITY), scope $::env(POWER_SCOPE)"
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
  report_activity_annotation
  report_activity_annotation -report_unannotated > $::env(POWER_ACTIVITY).unannotated
} else {
  puts "power: $power_level without activity"
}

report_power -digits 6
