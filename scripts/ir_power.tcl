# Instance power at one corner

# Read the corner's views, the layout and its parasitics
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
read_sdc $::env(IR_SDC)

# Annotate the workload's activity, as the sign-off run recorded it
# The recorded file fills the array ::so::activity and then sets every pin
# and port it names.
namespace eval ::so {}
source $::env(IR_ACTIVITY)

# Write each instance's power, with the cell's class
puts "ir_power: writing $::env(IR_POWER_TABLE)"
set table [open $::env(IR_POWER_TABLE) w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
set origins [dict create user 0 clock 0]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  puts $table [join [list [string map {\\ {}} $name] $cell [$master getType] {*}[sta::instance_power $inst $scene]] \t]
  incr count
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
close $table
puts "ir_power: $count instances; pins by the origin of their activity: $origins"

# Report the groups
report_power
