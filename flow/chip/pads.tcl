# Pad ring

# Supply pins of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows of the ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# Find each signal pad by the port on its pad pin
proc signal_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

# Find a supply pad by its master and the side in its name
proc supply_pad {kind side {index ""}} {
  set master [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} $kind]
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*_${side}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {$index eq ""} { set index 0 }
  if {[llength $found] <= $index} { error "no $kind pad $index on the $side side" }
  return [lindex $found $index]
}

proc bus {name first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set ports {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# Order of each side
# Each row runs west to east or south to north from its lower corner. An entry is
# a port, a supply pad as {KIND index} or a gap in microns. Each ADC port stands
# mid-side with its supply pair at the centre. IOVDD breaks the contact and
# TopVia2 spacing rules at its cell's +x edge against any pad, and at the other
# edge against VDD, so it gets an I/O filler or a corner on its +x edge (east on
# the north and south rows, north on the east and west rows).
set order(IO_NORTH) [concat \
  [bus out_data 7 4] [bus adc0_data 0 7] {{VDD} {VSS}} adc0_clk adc0_frame [bus adc0_data 8 13] \
  out_clk [bus out_data 3 0]]
set order(IO_SOUTH) [concat \
  scan_en test_mode {{VSS 1} {VDD 1}} [bus adc2_data 0 7] {{VDD 0} {VSS 0}} adc2_clk adc2_frame \
  [bus adc2_data 8 13] core_clk rst_n pwm_sync {IOVSS} {IOVDD}]
set order(IO_EAST) [concat \
  140 {IOVSS} 140 [bus adc1_data 0 7] {{VDD} {VSS}} adc1_clk adc1_frame [bus adc1_data 8 13] \
  140 {IOVDD} 140]
set order(IO_WEST) [concat \
  40 spi_miso spi_mosi spi_cs_n spi_sclk [bus adc3_data 0 7] {{VDD} {VSS}} adc3_clk adc3_frame \
  [bus adc3_data 8 13] 40 {IOVSS} 40 {IOVDD} 120]

# Place the pads
foreach {row side} {IO_NORTH north IO_SOUTH south IO_EAST east IO_WEST west} {
  set location $pad_edge
  foreach entry $order($row) {
    if {[string is double -strict $entry]} {
      set location [expr {$location + $entry}]
      continue
    }
    set kind [lindex $entry 0]
    if {$kind in {VDD VSS IOVDD IOVSS}} {
      set name [supply_pad $kind $side [lindex $entry 1]]
    } else {
      set name [signal_pad $entry]
    }
    place_pad -row $row -location $location $name
    set location [expr {$location + $pad_width}]
  }
  if {abs($location - ($die - $pad_edge)) > 0.001} {
    error "$row ends at $location, not at [expr {$die - $pad_edge}]"
  }
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $pad_names
remove_io_rows
