# Static drop of one supply net

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net $::env(IR_NET)

# Set the wire and via resistances
# The technology's fixed vias carry a resistance of their own, so they are
# scaled with the cut layers.
foreach {layer ohms} $::env(IR_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
foreach via [$tech getVias] {
  $via setResistance [expr {[$via getResistance] * $::env(IR_RESISTANCE_SCALE)}]
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Read the instance power table
set table [open $::env(IR_POWER_TABLE)]
set header [split [gets $table] \t]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "$::env(IR_POWER_TABLE) has no instance or total_w column"
}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts([lindex $fields $name_column]) [lindex $fields $power_column]
}
close $table

# Give each instance its power
# Pads are left out, as in sign-off, and each hardened block takes the power
# of its own level's run in place of its Liberty's.
array set block_watts [expr {[info exists ::env(IR_BLOCK_POWER)] ? $::env(IR_BLOCK_POWER) : ""}]
set total 0.0
set counts [dict create cells 0 pads 0 blocks 0 missing 0]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]]} {
    set power 0.0
    dict incr counts pads
  } elseif {[info exists block_watts([$master getName])]} {
    set power $block_watts([$master getName])
    dict incr counts blocks
  } elseif {[info exists watts($name)]} {
    set power $watts($name)
    dict incr counts cells
  } else {
    dict incr counts missing
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
set inputs [open $net.inputs w]
puts $inputs [format "%s at %s V, %.3f mW over %s" $net $::env(IR_VOLTS) [expr {$total * 1000}] $counts]
close $inputs
if {[dict get $counts missing] > 0} {
  error "[dict get $counts missing] instances have no power in $::env(IR_POWER_TABLE)"
}

# Solve, feeding the net at its pins
# The chip's supply pins are its pad pins and the partition's are its
# TopMetal1 pins, which are the feeds that sign-off takes.
analyze_power_grid -net $net -voltage_file $net.voltage.csv -enable_em -em_outfile $net.current.csv
puts "SCRIPT FINISHED"
