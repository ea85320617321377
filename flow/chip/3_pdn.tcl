# Chip power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps
# TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side,
# so the ring pair and each strap pair are spaced 5 um and 10 um. TopMetal1 straps
# come every 50 um, so that each rail of the narrow spine is crossed.
# The ring is set from the pad cells and lies over the core's outer 30 um.
# Its TopMetal2 sides cross the strips' rows and meet only TopMetal1, so they
# put no via down to the cells. Its TopMetal1 sides cross the partitions,
# whose own TopMetal1 straps start clear of them: a strap under the ring
# would cut it there and leave the side pads unjoined.
# The pads are joined to the ring after pdngen, each over its own core-side
# pin, because the generator's pad connections join a pad's neighbours
# through the pad ring's rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -pad_offsets 10.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 10.0 -pitch 90.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins, joined from the top's TopMetal2.
define_pdn_grid -name partitions -macro -cells ecd_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Weight SRAM
# R90 turns its Metal4 supply pins east-west: VDDARRAY! in its west 18.9 um,
# VDD! in its east 38.8 um and VSS! across the whole width. Its own TopMetal1
# straps, one VDD and VSS pair over each of the two halves, cross every pin and
# take the place of the core straps over it. They join the core grid at the
# TopMetal2 straps that pass over the SRAM.
define_pdn_grid -name weights -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid weights -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 32.0 -offset 4.0 \
  -starts_with POWER
add_pdn_connect -grid weights -layers {Metal4 TopMetal1}
add_pdn_connect -grid weights -layers {TopMetal1 TopMetal2}

pdngen

# Join each core supply pad to its own ring
# The TopVia2 arrays that the joins add are named here, so that later joins
# give way to them as to the generator's own vias.
set pad_join_vias {}

# Shapes in a side's frame
# A frame turns a die box into {along_low along_high across_low across_high},
# along the pad row and inward from the pads' core-side edge, so that one
# join serves all four sides.
proc side_frame {side edge} {
  switch $side {
    south { return [dict create axis x edge $edge sign 1] }
    north { return [dict create axis x edge $edge sign -1] }
    west { return [dict create axis y edge $edge sign 1] }
    east { return [dict create axis y edge $edge sign -1] }
  }
}

proc to_frame {frame x1 y1 x2 y2} {
  set edge [dict get $frame edge]
  set sign [dict get $frame sign]
  if {[dict get $frame axis] eq "x"} {
    set along [list $x1 $x2]
    set across [list [expr {$sign * ($y1 - $edge)}] [expr {$sign * ($y2 - $edge)}]]
  } else {
    set along [list $y1 $y2]
    set across [list [expr {$sign * ($x1 - $edge)}] [expr {$sign * ($x2 - $edge)}]]
  }
  return [list {*}$along [tcl::mathfunc::min {*}$across] [tcl::mathfunc::max {*}$across]]
}

proc to_die {frame along_low along_high across_low across_high} {
  set edge [dict get $frame edge]
  set sign [dict get $frame sign]
  set low [expr {$edge + $sign * $across_low}]
  set high [expr {$edge + $sign * $across_high}]
  lassign [lsort -integer [list $low $high]] low high
  if {[dict get $frame axis] eq "x"} {
    return [list $along_low $low $along_high $high]
  }
  return [list $low $along_low $high $along_high]
}

# List the TopVia2 vias of the supply nets, as boxes
proc top_vias {} {
  global block
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getName] ni $::pad_join_vias && ![string match via6_7_* [$via getName]]} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Fill the overlap of two shapes with TopVia2 arrays
# The arrays give way to the generator's own TopVia2 where a join covers a
# strap that already meets the ring, since misaligned cuts of one net break
# the cut spacing.
proc top_via {wire box} {
  global block tech existing_vias
  lassign $box x1 y1 x2 y2
  set cut 900
  set spacing 1060
  set enclosure 550
  set keep [expr {$spacing + $enclosure}]
  set along [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
  set pieces [list [expr {$along eq "x" ? [list $x1 $x2] : [list $y1 $y2]}]]
  foreach other $existing_vias {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox2 + $keep <= $x1 || $ox1 - $keep >= $x2 || $oy2 + $keep <= $y1 || $oy1 - $keep >= $y2} continue
    if {$along eq "x"} {
      set pieces [cut_intervals $pieces [expr {$ox1 - $keep}] [expr {$ox2 + $keep}]]
    } else {
      set pieces [cut_intervals $pieces [expr {$oy1 - $keep}] [expr {$oy2 + $keep}]]
    }
  }
  set total 0
  foreach piece $pieces {
    lassign $piece low high
    if {$along eq "x"} {
      lassign [list $low $y1 $high $y2] px1 py1 px2 py2
    } else {
      lassign [list $x1 $low $x2 $high] px1 py1 px2 py2
    }
    set columns [expr {($px2 - $px1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    set rows [expr {($py2 - $py1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
    if {$columns < 1 || $rows < 1} continue
    set name "pad_join_via_${rows}_${columns}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
      set params [$via getViaParams]
      $params setBottomLayer [$tech findLayer TopMetal1]
      $params setCutLayer [$tech findLayer TopVia2]
      $params setTopLayer [$tech findLayer TopMetal2]
      $params setXCutSize $cut
      $params setYCutSize $cut
      $params setXCutSpacing $spacing
      $params setYCutSpacing $spacing
      $params setXBottomEnclosure 500
      $params setYBottomEnclosure 500
      $params setXTopEnclosure $enclosure
      $params setYTopEnclosure $enclosure
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $via setViaParams $params
      lappend ::pad_join_vias $name
    }
    set x [expr {($px1 + $px2) / 2 / 10 * 10}]
    set y [expr {($py1 + $py2) / 2 / 10 * 10}]
    set placed [odb::dbSBox_create $wire $via $x $y STRIPE]
    lappend existing_vias [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    incr total [expr {$rows * $columns}]
  }
  if {$total == 0} {
    error "pdn: no TopVia2 fits in ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}])-([expr {$x2 / 1000.0}], [expr {$y2 / 1000.0}])"
  }
  return $total
}

# List the supply shapes of a layer, as {net x1 y1 x2 y2 kind}
proc supply_shapes {layer_name} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

# Take a stretch out of a list of intervals
proc cut_intervals {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend kept $interval
      continue
    }
    if {$low > $start} { lappend kept [list $start $low] }
    if {$high < $end} { lappend kept [list $high $end] }
  }
  return $kept
}

# Join a core supply pad to its own ring over the width of its core-side pin
# The core-side pin is the pad's highest supply pin that faces the core: the
# 65 um TopMetal2 pin of a VDD pad and the 80 um TopMetal1 band of a VSS pad.
# The join runs on the pin's layer unless the other ring's side lies across
# its way on that layer, as it does for the inner ring's pads, and then on the
# other top layer with TopVia2 arrays where it meets its own net. It keeps
# 5 um from other nets and is cut into strips 5 um apart, because TopMetal1 and
# TopMetal2 wider than 30 um need slits (Slt.c) and wide TopMetal2 lines that
# run side by side need 5 um (TM2.bR).
proc join_pad {iterm side} {
  global block dbu
  set inst [$iterm getInst]
  set net_name [[$iterm getNet] getName]
  set clearance [expr {5 * $dbu}]
  set widest [expr {25 * $dbu}]
  set narrowest [expr {5 * $dbu}]
  set pad_box [$inst getBBox]
  switch $side {
    south { set edge [$pad_box yMax] }
    north { set edge [$pad_box yMin] }
    west { set edge [$pad_box xMax] }
    east { set edge [$pad_box xMin] }
  }
  set frame [side_frame $side $edge]
  set pad_depth [expr {[[$inst getMaster] getHeight]}]

  # Find the core-side pin
  set transform [$inst getTransform]
  set pin {}
  foreach layer_name {TopMetal2 TopMetal1} {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer_name} continue
        set rect [$shape getBox]
        $transform apply $rect
        set here [to_frame $frame [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[lindex $here 2] < -$pad_depth / 2} continue
        if {$pin eq {} || [lindex $here 3] > [lindex $pin 4]} {
          set pin [list $layer_name {*}$here]
        }
      }
    }
    if {$pin ne {}} break
  }
  if {$pin eq {}} {
    error "pdn: [$inst getName] has no top-metal $net_name pin facing the core"
  }
  lassign $pin pin_layer pin_low pin_high pin_near pin_far

  # Find the ring sides that face the pad
  set own {}
  set crossed {}
  foreach layer_name {TopMetal1 TopMetal2} {
    foreach shape [supply_shapes $layer_name] {
      lassign $shape net x1 y1 x2 y2 kind
      if {$kind ne "RING" || $net ni {VDD VSS}} continue
      lassign [to_frame $frame $x1 $y1 $x2 $y2] along_low along_high across_low across_high
      if {$across_low < 0 || $along_high - $along_low < $across_high - $across_low} continue
      if {$along_low > $pin_low || $along_high < $pin_high} continue
      set side_shape [list $layer_name $across_low $across_high]
      if {$net eq $net_name} {
        if {$own eq {} || $across_low < [lindex $own 1]} { set own $side_shape }
      } else {
        lappend crossed $side_shape
      }
    }
  }
  if {$own eq {}} {
    error "pdn: no $net_name ring side faces [$inst getName]"
  }
  lassign $own ring_layer ring_near ring_far

  # Choose the layer that crosses no other ring
  set blocked {}
  foreach side_shape $crossed {
    lassign $side_shape layer_name across_low across_high
    if {$across_low < $ring_near} { lappend blocked $layer_name }
  }
  set layer_name $pin_layer
  if {$layer_name in $blocked} {
    set layer_name [expr {$pin_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  }
  if {$layer_name in $blocked} {
    error "pdn: both top metals cross another ring between [$inst getName] and its ring"
  }

  # Give up the stretches that other nets' shapes take, with the clearance
  set intervals [list [list $pin_low $pin_high]]
  foreach shape [supply_shapes $layer_name] {
    lassign $shape net x1 y1 x2 y2
    if {$net eq $net_name} continue
    lassign [to_frame $frame $x1 $y1 $x2 $y2] along_low along_high across_low across_high
    if {$across_high <= $pin_near - $clearance || $across_low >= $ring_far + $clearance} continue
    if {$along_high <= $pin_low - $clearance || $along_low >= $pin_high + $clearance} continue
    set intervals [cut_intervals $intervals [expr {$along_low - $clearance}] [expr {$along_high + $clearance}]]
    puts [format "pdn: the join of %s keeps clear of %s at (%.2f, %.2f)" [$inst getName] $net \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }

  # Draw the strips and their vias
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set targets {}
  if {$pin_layer ne $layer_name} { lappend targets [list $pin_near $pin_far] }
  if {$ring_layer ne $layer_name} { lappend targets [list $ring_near $ring_far] }
  set strips 0
  set width 0
  set cuts 0
  foreach interval $intervals {
    lassign $interval low high
    if {$high - $low < $narrowest} continue
    set count [expr {int(ceil(double($high - $low + $clearance) / ($widest + $clearance)))}]
    set strip_width [expr {(($high - $low - ($count - 1) * $clearance) / $count) / 10 * 10}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$low + $index * ($strip_width + $clearance)}]
      set end [expr {$start + $strip_width}]
      odb::dbSBox_create $wire $layer {*}[to_die $frame $start $end $pin_near $ring_far] STRIPE
      foreach target $targets {
        incr cuts [top_via $wire [to_die $frame $start $end {*}$target]]
      }
      incr strips
      incr width $strip_width
    }
  }
  if {$width < 40 * $dbu} {
    error [format "pdn: the join of %s keeps only %.2f um of its %.2f um pin" [$inst getName] \
      [expr {$width / double($dbu)}] [expr {($pin_high - $pin_low) / double($dbu)}]]
  }
  puts [format "pdn: %s joined to the %s ring on %s, %d strips, %.2f um of its %.2f um pin, %d TopVia2 cuts" \
    [$inst getName] $net_name $layer_name $strips [expr {$width / double($dbu)}] \
    [expr {($pin_high - $pin_low) / double($dbu)}] $cuts]
}

# Name the side of the core that a pad cell faces
proc pad_side {inst} {
  global core
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  error "pdn: [$inst getName] lies over the core"
}

# Find the supply pin that a pad takes to its bond pad
proc bond_pin {inst side} {
  set box [$inst getBBox]
  switch $side {
    south { set outer [list yMin [$box yMin]] }
    north { set outer [list yMax [$box yMax]] }
    west { set outer [list xMin [$box xMin]] }
    east { set outer [list xMax [$box xMax]] }
  }
  lassign $outer bound edge
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        if {[$rect $bound] == $edge} { return $iterm }
      }
    }
  }
  return NULL
}

# Add a VDD strap beside the inner ring where the strips lack one
# The TopMetal2 straps start from the south, so the north strip ends with a
# VSS strap 17 um below the VSS ring and has no VDD TopMetal2 at all. The
# north pads' current then reached the strip's Metal1 rails only through the
# 40 um TopMetal1 straps there, and a VDD rail beside the strap feet came near
# the DC limit. A 6 um VDD strap fits the gap with 5.5 um on either side, and
# it is tied to every VDD TopMetal1 shape it crosses, the ring's west and east
# sides included.
set existing_vias [top_vias]
set strap_width [expr {6 * $dbu}]
set clearance [expr {5 * $dbu}]
set ring_sides {}
set straps {}
set vdd_verticals {}
foreach shape [supply_shapes TopMetal2] {
  lassign $shape net x1 y1 x2 y2 kind
  if {$x2 - $x1 < $y2 - $y1} continue
  if {$net eq "VSS" && $kind eq "RING"} { lappend ring_sides $shape }
  if {$kind eq "STRIPE"} { lappend straps $shape }
}
foreach shape [supply_shapes TopMetal1] {
  lassign $shape net x1 y1 x2 y2 kind
  if {$net eq "VDD" && $y2 - $y1 > $x2 - $x1} { lappend vdd_verticals $shape }
}
set vdd_ring_x [list]
foreach shape $vdd_verticals {
  if {[lindex $shape 5] eq "RING"} { lappend vdd_ring_x [lindex $shape 1] [lindex $shape 3] }
}
set vdd [$block findNet VDD]
foreach side $ring_sides {
  lassign $side net ring_x1 ring_y1 ring_x2 ring_y2
  set nearest {}
  foreach strap $straps {
    lassign $strap strap_net x1 y1 x2 y2
    set gap [expr {$y1 >= $ring_y2 ? $y1 - $ring_y2 : $ring_y1 - $y2}]
    if {$gap > 0 && ($nearest eq {} || $gap < [lindex $nearest 0])} {
      set nearest [list $gap $strap_net [expr {$y1 >= $ring_y2 ? $ring_y2 : $y2}]]
    }
  }
  lassign $nearest gap strap_net gap_low
  if {$strap_net ne "VSS" || $gap < $strap_width + 2 * $clearance} continue
  set y1 [expr {($gap_low + ($gap - $strap_width) / 2) / 10 * 10}]
  set y2 [expr {$y1 + $strap_width}]
  set x1 [tcl::mathfunc::min {*}$vdd_ring_x]
  set x2 [tcl::mathfunc::max {*}$vdd_ring_x]
  set wire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $wire [$tech findLayer TopMetal2] $x1 $y1 $x2 $y2 STRIPE
  set cuts 0
  foreach shape $vdd_verticals {
    lassign $shape net sx1 sy1 sx2 sy2
    if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} continue
    incr cuts [top_via $wire [list [expr {max($sx1, $x1)}] $y1 [expr {min($sx2, $x2)}] $y2]]
  }
  puts [format "pdn: VDD TopMetal2 strap at y %.2f to %.2f beside the VSS ring, %d TopVia2 cuts" \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] $cuts]
}

# Join every core supply pad
# A core supply pad is a power pad whose bond pin is on VDD or VSS.
set core [$block getCoreArea]
set joined [dict create VDD 0 VSS 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} continue
  set side [pad_side $inst]
  set iterm [bond_pin $inst $side]
  if {$iterm eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} continue
  join_pad $iterm $side
  dict incr joined [[$iterm getNet] getName]
}
puts "pdn: joined [dict get $joined VDD] VDD and [dict get $joined VSS] VSS pads"
if {[dict get $joined VDD] != 5 || [dict get $joined VSS] != 5} {
  error "pdn: the core takes 5 VDD and 5 VSS pads"
}

# Check that every supply shape reaches the grid
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $results/3_pdn.grid.$net.rpt} message]} {
    puts "pdn: $net grid fault: $message"
    incr faults
  } else {
    puts "pdn: $net grid connected"
  }
}
if {$faults > 0} {
  error "pdn: $faults supply nets are not fully connected, see 3_pdn.grid.*.rpt"
}

save_stage 3_pdn
