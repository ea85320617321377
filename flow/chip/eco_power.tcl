# Supply joins of the ECO

# Place a master's pin box at an instance
proc pin_box_at {inst box} {
  lassign [$inst getLocation] origin_x origin_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
    }
    MX {
      return [list [expr {$origin_x + $x1}] [expr {$origin_y + $height - $y2}] [expr {$origin_x + $x2}] [expr {$origin_y + $height - $y1}]]
    }
    R180 {
      return [list [expr {$origin_x + $width - $x2}] [expr {$origin_y + $height - $y2}] \
        [expr {$origin_x + $width - $x1}] [expr {$origin_y + $height - $y1}]]
    }
    MY {
      return [list [expr {$origin_x + $width - $x2}] [expr {$origin_y + $y1}] [expr {$origin_x + $width - $x1}] [expr {$origin_y + $y2}]]
    }
  }
  error "eco power: [$inst getName] lies [$inst getOrient], which a pad of a horizontal ring side cannot"
}

# List the shapes of other supply nets that come within a clearance of a box
proc shapes_near {box layer net clearance} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![$other isSpecial]} continue
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {[$sbox xMax] > $x1 - $clearance && [$sbox xMin] < $x2 + $clearance
            && [$sbox yMax] > $y1 - $clearance && [$sbox yMin] < $y2 + $clearance} {
          lappend found [list [$other getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $found
}

# Join the supply pads of a horizontal ring side to the core ring
# The grid joins the pads of the west and east sides to the ring's TopMetal1
# sides, but the pads of the south and north sides reach the ring only
# through the pad ring's own rails. Each pad's core-side pin is therefore
# drawn on into the ring's side on the same layer, over the pin's width.
# Only the outer ring can be joined so, because a join to the inner ring
# would cross the outer one.
proc eco_join_pads {net_name layer_name pad_master side_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco power: no net $net_name"
  }

  # Find the ring's sides on the layer
  set sides {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} continue
      if {[[$sbox getTechLayer] getName] ne $layer_name} continue
      if {[$sbox getDX] > [$sbox getDY]} {
        lappend sides [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {[llength $sides] != 2} {
    error "eco power: $net_name has [llength $sides] horizontal ring sides on $layer_name, not 2"
  }
  set sides [lsort -integer -index 1 $sides]
  switch $side_name {
    south {
      set side [lindex $sides 0]
      set below 1
    }
    north {
      set side [lindex $sides 1]
      set below 0
    }
    default {
      error "eco power: no ring side $side_name"
    }
  }
  lassign $side ring_x1 ring_y1 ring_x2 ring_y2
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {5 * $dbu}]
  set minimum_width [expr {20 * $dbu}]
  set maximum_width [expr {25 * $dbu}]
  set joined 0

  # Join each supply pad of that side
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} continue
    set bbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      if {[$bbox xMin] < $ring_x1 || [$bbox xMax] > $ring_x2} continue
      if {$below ? [$bbox yMax] > $ring_y1 : [$bbox yMin] < $ring_y2} continue

      # Take the pin box nearest the ring
      set best {}
      set best_gap 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          lassign [pin_box_at $inst $box] x1 y1 x2 y2
          set gap [expr {$below ? $ring_y1 - $y2 : $y1 - $ring_y2}]
          if {$gap >= 0 && ($best eq {} || $gap < $best_gap)} {
            set best [list $x1 $y1 $x2 $y2]
            set best_gap $gap
          }
        }
      }
      if {$best eq {}} {
        error "eco power: [$inst getName] has no $layer_name pin facing the ring"
      }
      lassign $best x1 y1 x2 y2
      if {$below} {
        set join [list $x1 $y1 $x2 $ring_y2]
      } else {
        set join [list $x1 $ring_y1 $x2 $y2]
      }

      # Narrow the join to keep 5 um from other nets' shapes in the gap
      # The other rail's grid has short stubs there beside some pads, so the
      # join gives up the side of the pin that a stub takes.
      foreach shape [shapes_near $join $layer $net $clearance] {
        lassign $shape other shape_x1 shape_y1 shape_x2 shape_y2
        lassign $join join_x1 join_y1 join_x2 join_y2
        if {$shape_x1 + $shape_x2 < $join_x1 + $join_x2} {
          lset join 0 [expr {max($join_x1, $shape_x2 + $clearance)}]
        } else {
          lset join 2 [expr {min($join_x2, $shape_x1 - $clearance)}]
        }
        puts [format "eco power: the join of %s keeps clear of %s at (%.1f, %.1f)" [$inst getName] $other \
          [expr {double($shape_x1) / $dbu}] [expr {double($shape_y1) / $dbu}]]
      }
      lassign $join x1 join_y1 x2 join_y2
      if {$x2 - $x1 < $minimum_width} {
        error "eco power: the join of [$inst getName] narrows to [expr {double($x2 - $x1) / $dbu}] um"
      }

      # Cut the join into strips 5 um apart
      # TopMetal2 wider than 30 um needs slits, and strips that run side by
      # side over 50 um must keep 5 um.
      set strips [expr {int(ceil(double($x2 - $x1 + $clearance) / ($maximum_width + $clearance)))}]
      set grid 10
      set strip_width [expr {(($x2 - $x1 - ($strips - 1) * $clearance) / $strips) / $grid * $grid}]
      for {set strip 0} {$strip < $strips} {incr strip} {
        set strip_x1 [expr {$x1 + $strip * ($strip_width + $clearance)}]
        odb::dbSBox_create $wire $layer $strip_x1 $join_y1 [expr {$strip_x1 + $strip_width}] $join_y2 STRIPE
      }
      puts [format "eco power: %s joined to the %s ring on %s by %d strips of %.2f um by %.1f um" [$inst getName] \
        $net_name $layer_name $strips [expr {double($strip_width) / $dbu}] [expr {double($join_y2 - $join_y1) / $dbu}]]
      incr joined
    }
  }
  if {$joined == 0} {
    error "eco power: no $net_name pad faces the $side_name side of its ring"
  }
  return $joined
}
