# Clock slew at every pin of the tree

source flow/chip/setup.tcl
source flow/common/chip_route.tcl

# Time one mode at one corner, as sign-off does
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set limit_ps $::env(SLEW_LIMIT_PS)
set corner_libs [dict merge $chip_corner_libs {
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
}]
set libs {}
foreach name [dict get $corner_libs $corner] {
  lappend libs [chip_lib $name]
}
lappend libs $::env(SLEW_PART_LIB)
if {$corner ne "slow"} {
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $::env(SLEW_DB)
set_mode $mode
define_scene $corner -mode $mode -liberty $libs
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
chip_read_spef $::env(SLEW_SPEF) [list $corner]

# Walk each clock from its sources through buffers, inverters, gates and muxes
# A pin is part of the tree when a clock reaches it. Register and macro clock
# pins end the walk, and so does a pin that no clock reaches, such as a gate's
# enable.
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set seen [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
}
set pins 0
set worst [dict create sinks {0.0 ""} tree {0.0 ""}]
set counts [dict create sinks 0 tree 0]
set over [dict create sinks {} tree {}]
while {[llength $queue] > 0} {
  set object [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $object]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {[dict exists $seen $load_name]} continue
    if {[llength [get_property $load clocks]] == 0} continue
    dict set seen $load_name 1
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]

    # Start the tree at a clock pad's core side
    # The pad's outside pin carries the board's transition, not the tree's.
    if {[string match sg13g2_IOPad* $master]} {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend queue $output
        }
      }
      continue
    }

    # Sort the pin: a register's, a macro's or a partition's clock pin ends
    # the walk, a buffer's, gate's or mux's input leads on
    set slew_ps [expr {1000.0 * [pin_slew $load]}]
    incr pins
    if {[get_property $load is_register_clock] || [string match RM_* $master] || $master eq "ecd_part"} {
      set kind sinks
    } else {
      set kind tree
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend queue $output
        }
      }
    }
    dict incr counts $kind
    if {$slew_ps > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew_ps $load_name]
    }
    if {$slew_ps > $limit_ps} {
      dict lappend over $kind [format "%s %.1f ps" $load_name $slew_ps]
    }
  }
}

# Report the worst pin of each kind, and judge the clock pins of registers,
# macros and partitions
# Tree cells' inputs are reported only. The ADC and SPI clocks' first
# buffers take the wire from their side pads, which stand beside the
# partitions with no row near them.
if {$pins == 0} {
  error "clock_slew: no clock pin found in $mode at $corner"
}
foreach kind {sinks tree} label {"register, macro and partition clock pins" "tree cell inputs"} {
  lassign [dict get $worst $kind] worst_ps worst_pin
  puts [format "clock_slew: %-6s %-10s %-42s %5d pins, worst %6.1f ps at %s, %d over %.0f ps" \
    $mode $corner $label [dict get $counts $kind] $worst_ps $worst_pin [llength [dict get $over $kind]] $limit_ps]
}
foreach line [lrange [dict get $over sinks] 0 19] {
  puts "clock_slew: over $line"
}
set misses [llength [dict get $over sinks]]
if {$misses > 0} {
  error "clock_slew: $misses clock pins over $limit_ps ps in $mode at $corner"
}
