# Chip floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(CHIP_NETLIST)
link_design ecd_chip
read_sdc $::env(CHIP_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Die and core
# Each side holds 27 pads between two corners. Outside a pad cell lie its 7 um
# TopMetal2 exit and 70 um bond pad, whose opening is 2.1 um in from the pad's
# edge. The opening keeps 25 um (Pad.dR, for wire bonds) from the seal ring,
# whose Activ ends 36.4 um in from the die edge.
set pads_per_side 27
set pad_width 80.0
set pad_length 180.0
set bond_exit 7.0
set bond_pad 70.0
set opening_inset 2.1
set opening_to_seal 25.0
set seal_width 36.4
set pad_offset [expr {$seal_width + $opening_to_seal - $opening_inset + $bond_pad + $bond_exit}]
set pad_edge [expr {$pad_offset + $pad_length}]
set die [expr {round((2 * $pad_edge + $pads_per_side * $pad_width) / 0.005) * 0.005}]

# Rows run up to 5 um from the pad cells, under the supply ring, which is on
# TopMetal1 and TopMetal2 only and so leaves Metal1 to Metal5 to the cells.
set pad_clearance 5.0
set core_low [expr {$pad_edge + $pad_clearance}]
set core_high [expr {$die - $core_low}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_low $core_low $core_high $core_high] -site CoreSite
puts [format "floorplan: die %.2f um square, pad cells from %.2f um, core from %.2f um" $die $pad_edge $core_low]

# Take the core as the rows snapped it
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Set the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Pad ring
source [file join [file dirname [info script]] pads.tcl]

# Find the partitions
# Partition k is told by the ties on its part_id pins.
proc partition_index {inst} {
  set index 0
  foreach bit {1 0} {
    set iterm [$inst findITerm "part_id\[$bit\]"]
    set driver [[$iterm getNet] getFirstOutput]
    set master [[$driver getInst] getMaster]
    set index [expr {$index * 2 + ([string match *tiehi* [$master getName]] ? 1 : 0)}]
  }
  return $index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecd_part"} continue
  set partition([partition_index $inst]) $inst
  set part_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set part_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
if {[array size partition] != 4} {
  error "found [array size partition] partitions, expected 4"
}

# Stack each column about the core's middle
set channel 30.0
set column_height [expr {2 * $part_height + $channel}]
if {$column_height > $core_y1 - $core_y0} {
  error [format "a column of %.2f um does not fit the core of %.2f um" $column_height [expr {$core_y1 - $core_y0}]]
}
set column_low [expr {($core_y0 + $core_y1) / 2 - $part_height - $channel / 2}]
set column_high [expr {$column_low + $part_height + $channel}]
set column_top [expr {$column_high + $part_height}]
set west_x $core_x0
set east_x [expr {$core_x1 - $part_width}]
foreach {index x y orient} [list \
    0 $west_x $column_high R0 \
    3 $west_x $column_low R0 \
    1 $east_x $column_high MY \
    2 $east_x $column_low MY] {
  set inst $partition($index)
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "partition %d %s at (%.2f, %.2f) %s" $index [$inst getName] $x $y $orient]
}

# Spine between the columns, strips north and south of them
# The spine's rows keep 10 um from the partitions' port edges. The strips'
# rows keep 6 um from the partitions' north and south edges, which hold no
# ports, so that each strip takes 13 rows, not 12: the routed top of release
# 1.2 did not fit 64% of the rows with 12.
set halo 10.0
set strip_gap 6.0
set spine_low [expr {$west_x + $part_width}]
set spine_high $east_x
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set south_strip [list $core_y0 [expr {$column_low - $strip_gap}]]
set north_strip [list [expr {$column_top + $strip_gap}] $core_y1]

# Place the weight SRAM
# R90 puts its pins on its east edge, facing the transform in the spine.
set framer_height 150.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set sram $inst
  }
}
$sram setOrient R90
set sram_width [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_x [expr {$spine_low + $halo}]
set sram_y [expr {$core_y1 - $framer_height - $sram_height}]
$sram setLocation [um $sram_x] [um $sram_y]
$sram setPlacementStatus FIRM
puts [format "weight SRAM %s at (%.2f, %.2f) R90" [$sram getName] $sram_x $sram_y]

# Estimate the top's cell area as routed
# Utilization counts every placed cell but fillers over the rows' area. The
# allowances are the partition outline's (scan flops, scan enable tree, hold
# cells at the SRAM inputs, a clock buffer for every seven sinks) with a
# share of the logic for repair. The share is taken from a routed top of
# release 1.2 on 773,475 um2 of rows (run chip-r12-1, layout 12), whose
# repair, antenna diodes and hold buffers came to 13.3% of the synthesized
# logic (481,315 um2 of cells as routed against 433,990 um2 before repair).
# Since the tree repairs setup to 0.3 ns the share is 16.1% (497,392 um2 as
# routed on rows cut for 13.3%, run chip-r123-1). The spine and the strips
# hold rows for 15.8% at most, which the rows take.
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set logic_area 0.0
set scan_delta 0.0
set flops 0
set clock_sinks 0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr clock_sinks
    if {[$master getName] ne "ecd_part"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        incr sram_inputs
      }
    }
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set logic_area [expr {$logic_area + [master_area $master]}]
  if {[regexp {^sg13g2_df(rbpq?)_(\d)$} [$master getName] -> kind drive]} {
    incr flops
    incr clock_sinks
    set twin [$db findMaster "sg13g2_sdf${kind}_$drive"]
    set scan_delta [expr {$scan_delta + [master_area $twin] - [master_area $master]}]
  } elseif {[string match *lgcp* [$master getName]]} {
    incr clock_sinks
  }
}
set scan_enable_area [expr {ceil($flops / 8.0) * [master_area [$db findMaster sg13g2_buf_4]]}]
set hold_area [expr {$sram_inputs * [master_area [$db findMaster sg13g2_dlygate4sd3_1]]}]
set clock_buffers [expr {int(ceil($clock_sinks / 7.0))}]
set clock_area [expr {$clock_buffers * [master_area [$db findMaster sg13g2_buf_8]]}]
set repair_share 0.158
set repair_area [expr {$repair_share * $logic_area}]
set routed_area [expr {$logic_area + $scan_delta + $scan_enable_area + $hold_area + $clock_area + $repair_area}]
set utilization 0.64
set need [expr {$routed_area / $utilization}]

# Sort the rows into the strips and the rest
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set row_places {}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set in_strip 0
  foreach strip [list $south_strip $north_strip] {
    lassign $strip low high
    if {$y >= $low - 1e-6 && $y + $row_height <= $high + 1e-6} {
      set in_strip 1
    }
  }
  lappend row_places [list $y [$row getOrient] $in_strip]
}

# Span of a row about the spine's middle, on the sites and within the core
# The band is snapped inward to keep the partitions' halos, the strips outward.
proc site_span {width {outward 0}} {
  global spine_middle site_width core_x0 core_x1
  set x0 [expr {($spine_middle - $width / 2 - $core_x0) / $site_width}]
  set x1 [expr {($spine_middle + $width / 2 - $core_x0) / $site_width}]
  if {$outward} {
    set x0 [expr {$core_x0 + floor($x0 + 1e-9) * $site_width}]
    set x1 [expr {$core_x0 + ceil($x1 - 1e-9) * $site_width}]
  } else {
    set x0 [expr {$core_x0 + ceil($x0 - 1e-9) * $site_width}]
    set x1 [expr {$core_x0 + floor($x1 + 1e-9) * $site_width}]
  }
  list [expr {max($x0, $core_x0)}] [expr {min($x1, $core_x1)}]
}

# Cut a row's span around the SRAM and its halo
# The halo is 15 um, since global routing overflowed at the SRAM's south-east
# corner, where the transform's nets meet its pins, with 10 um.
set sram_halo 15.0
set sram_rows [list [expr {$sram_y - $sram_halo}] [expr {$sram_y + $sram_height + $sram_halo}]]
set sram_sites [list \
  [expr {$core_x0 + floor(($sram_x - $sram_halo - $core_x0) / $site_width) * $site_width}] \
  [expr {$core_x0 + ceil(($sram_x + $sram_width + $sram_halo - $core_x0) / $site_width) * $site_width}]]
proc row_pieces {y span} {
  global row_height sram_rows sram_sites
  lassign $span x0 x1
  if {$y + $row_height > [lindex $sram_rows 0] && $y < [lindex $sram_rows 1]} {
    lassign $sram_sites cut0 cut1
    return [list [list $x0 [expr {min($x1, $cut0)}]] [list [expr {max($x0, $cut1)}] $x1]]
  }
  return [list $span]
}

proc rows_area {band strip} {
  global row_places row_height
  set spans [list [site_span $band] [site_span $strip 1]]
  set area 0.0
  foreach place $row_places {
    lassign $place y orient in_strip
    foreach piece [row_pieces $y [lindex $spans $in_strip]] {
      lassign $piece low high
      set area [expr {$area + max(0.0, $high - $low) * $row_height}]
    }
  }
  return $area
}

proc solve {low high area_of} {
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[{*}$area_of $middle] < $::need} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}

# Size the rows
# Rows fill the spine's width first, then widen in the two strips about the
# spine's middle until they reach 64%, up to the core's width. Where the full
# strips fall short, they serve up to 65%, the floorplan check's tolerance.
set band_max [expr {$spine_high - $spine_low - 2 * $halo}]
set core_width [expr {$core_x1 - $core_x0}]
set utilization_most 0.65
if {[rows_area $band_max $band_max] >= $need} {
  set band [solve 0.0 $band_max {apply {{band} {rows_area $band $band}}}]
  set strip $band
} elseif {[rows_area $band_max $core_width] >= $need} {
  set band $band_max
  set strip [solve $band_max $core_width {apply {{strip} {rows_area $::band_max $strip}}}]
} elseif {[rows_area $band_max $core_width] >= $routed_area / $utilization_most} {
  set band $band_max
  set strip $core_width
} else {
  error [format "floorplan: the spine and the full strips give only %.0f um2 of rows, %.1f%% for %.0f um2 of cells" \
    [rows_area $band_max $core_width] [expr {100 * $routed_area / [rows_area $band_max $core_width]}] $routed_area]
}
set band_span [site_span $band]
set strip_span [site_span $strip 1]

# Rebuild the rows to the band and the strips
# The rows are cut here, not by cut_rows, which took the strip rows off the
# partitions' width although they lie outside the partitions' halos.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set index 0
foreach place $row_places {
  lassign $place y orient in_strip
  foreach piece [row_pieces $y [expr {$in_strip ? $strip_span : $band_span}]] {
    lassign $piece low high
    set sites [expr {round(($high - $low) / $site_width)}]
    if {$sites <= 0} continue
    odb::dbRow_create $block "top_row_$index" $site [um $low] [um $y] $orient HORIZONTAL $sites [$site getWidth]
    incr index
  }
}

# Report the sizing
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
puts "floorplan: row derivation"
puts [format "  %-44s %10.2f x %.2f um" "partition" $part_width $part_height]
puts [format "  %-44s %10.2f um (%.2f to %.2f)" "column of two with the channel" $column_height $column_low [expr {$column_low + $column_height}]]
puts [format "  %-44s %10.2f um" "channel" $channel]
puts [format "  %-44s %10.2f um (%.2f to %.2f)" "spine" [expr {$spine_high - $spine_low}] $spine_low $spine_high]
puts [format "  %-44s %10.2f um" "south strip" [expr {[lindex $south_strip 1] - [lindex $south_strip 0]}]]
puts [format "  %-44s %10.2f um" "north strip" [expr {[lindex $north_strip 1] - [lindex $north_strip 0]}]]
puts [format "  %-44s %10.0f um2" "logic area as synthesized" $logic_area]
puts [format "  %-44s %10.0f um2 (%d flops)" "scan flop swap" $scan_delta $flops]
puts [format "  %-44s %10.0f um2" "scan enable buffer tree" $scan_enable_area]
puts [format "  %-44s %10.0f um2 (%d pins)" "hold cells at SRAM inputs" $hold_area $sram_inputs]
puts [format "  %-44s %10.0f um2 (%d buffers, %d sinks)" "clock tree" $clock_area $clock_buffers $clock_sinks]
puts [format "  %-44s %10.0f um2" "repair, [format %.1f [expr {$repair_share * 100}]]% of logic" $repair_area]
puts [format "  %-44s %10.0f um2" "routed cell area, estimated" $routed_area]
puts [format "  %-44s %10.0f um2" "rows needed at [expr {round($utilization * 100)}]%" $need]
puts [format "  %-44s %10.2f to %.2f um" "rows in the spine" {*}$band_span]
puts [format "  %-44s %10.2f to %.2f um" "rows in the strips" {*}$strip_span]
puts [format "  %-44s %10.0f um2 in %d rows" "rows after the SRAM halo" $row_area [llength [$block getRows]]]
puts [format "  %-44s %10.1f%%" "utilization, estimated as routed" [expr {100 * $routed_area / $row_area}]]

# Supplies of the cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Thin the cells out beside the SRAM's pins
# The transform's nets meet the SRAM's 200 pins on its east edge, and global
# routing overflowed there with the rows packed up to the halo, so the band
# next to the halo takes cells at half density.
set pin_band 20.0
set pin_band_x0 [expr {$sram_x + $sram_width + $sram_halo}]
set blockage [odb::dbBlockage_create $block [um $pin_band_x0] [um [expr {$sram_y - $sram_halo}]] \
  [um [expr {$pin_band_x0 + $pin_band}]] [um [expr {$sram_y + $sram_height + $sram_halo}]]]
$blockage setMaxDensity 50.0
puts [format "weight SRAM pin band from x %.2f to %.2f at half density" $pin_band_x0 [expr {$pin_band_x0 + $pin_band}]]

save_stage 2_floorplan
