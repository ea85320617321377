# Chip fill, final checks and outputs

source [file join [file dirname [info script]] setup.tcl]
source flow/common/chip_route.tcl
set reports $results/6_final

read_db $results/6_3_eco.odb
chip_define_scenes $chip_corners
chip_read_sdc_after_tree

# Fill the rows
# Decap cells break Metal1 spacing in this kit, so only plain fill is used.
filler_placement $chip_fill_cells
global_connect
check_placement

# Check the routes, antennas, partition diodes and supplies
set violations 0
drt::check_drc -output_file $reports.drc.rpt
set markers [chip_count_violations $reports.drc.rpt]
puts "final: $markers design rule markers"
incr violations $markers
set antennas [check_antennas -report_file $reports.antenna.rpt]
incr violations $antennas
set unprotected [chip_protect_partitions 0]
incr violations $unprotected
set faults [check_wiring]
incr violations $faults
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports.grid.$net.rpt} message]} {
    puts "final: $net grid fault: $message"
    incr violations
  }
}

# Take the bond pads out of the database
# Sign-off reads the DEF without a view of them, so the GDS step draws them
# at each pad instead. Each signal port's pin moves from the bond pad's
# TopMetal2 to the Metal5 of its pad cell's own pad pin, because signal nets
# must stay on Metal5 and below. Supply ports keep their TopMetal2 pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    odb::dbInst_destroy $inst
  }
}
set pin_layer [[ord::get_db_tech] findLayer Metal5]
set bond_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pad_pin NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    error "final: port [$bterm getName] has no pad"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend bond_pins [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set box [$pad_pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
puts "final: [llength $bond_pins] signal port pins put on Metal5 at their pads"

# Write the layout and the netlist before extraction
# They are written even when a check fails, so that the fault can be seen in
# them. The stage still fails at its end and leaves no checkpoint.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $chip_fill_cells $results/6_final.v

# Put the port pins back on the bond pads for extraction
# The extractor takes a Metal5 pin that no wire reaches for an open net, and
# these nets have no wire, only the pad cell's own pin.
foreach bterm [lsort -unique [lmap pin $bond_pins {lindex $pin 0}]] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach pin $bond_pins {
  lassign $pin bterm layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# Extract and report both modes at both corners
chip_extract $results/6_final.spef
chip_read_spef $results/6_final.spef $chip_scenes
chip_report_slack "final" $chip_scenes
report_design_area
report_clock_skew -digits 3
chip_write_path_reports $reports $chip_scenes
report_cell_usage > $reports.cells.rpt

# Fail on any fault found above
if {$violations > 0} {
  file delete $results/6_final.odb
  error "final: $markers markers, $antennas antenna violations, $unprotected partition pins without a diode and $faults wiring faults, or a grid fault"
}
