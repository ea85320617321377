# Chip views for integration

# CHIP_VIEW names the view: lef, or a corner (slow, typ or fast). A corner's
# session loads that corner alone, extracts the layout and writes its SPEF
# and timing model, since with several corners loaded a model takes the slow
# corner's clock-to-output.
set view $::env(CHIP_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(CHIP_RESULTS)

# Read the platform's views and the partition abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)

# Read the Liberty views of this corner alone, the kit's own for the weight
# SRAM, whose platform copy states its read-data pins' capacitance limit in
# the wrong unit
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
if {$view ne "lef"} {
  foreach name [dict get $corner_libs $view] {
    if {[string match RM_* $name]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$name.lib
    } else {
      read_liberty $platform/lib/$name.lib
    }
  }
  read_liberty $::env(PART_VIEW_LIB)
}

read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the side of a pad from its nearest die edge
proc pad_side {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set side north
  foreach {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  return $side
}

# Put each signal port on its bond pad
# The database holds the signal pins on Metal5 at the pad cells, where the
# extractor takes a pin without wire for an open net. The GDS draws each bond
# pad centred on its pad cell with its TopMetal2 exit, together 77 um beyond
# the cell's outer edge, so the pin takes that box, which touches the cell's
# own pad pin.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
set bond_half [expr {35 * $dbu}]
set bond_reach [expr {77 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
  set pad NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "NULL"} {
    error "views: port [$bterm getName] has no pad"
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [pad_side $box] {
    north { set pin [list [expr {$x - $bond_half}] [$box yMax] [expr {$x + $bond_half}] [expr {[$box yMax] + $bond_reach}]] }
    south { set pin [list [expr {$x - $bond_half}] [expr {[$box yMin] - $bond_reach}] [expr {$x + $bond_half}] [$box yMin]] }
    east  { set pin [list [$box xMax] [expr {$y - $bond_half}] [expr {[$box xMax] + $bond_reach}] [expr {$y + $bond_half}]] }
    west  { set pin [list [expr {[$box xMin] - $bond_reach}] [expr {$y - $bond_half}] [$box xMin] [expr {$y + $bond_half}]] }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $bond_layer {*}$pin
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "views: $moved signal port pins put on their bond pads"

if {$view eq "lef"} {
  # Write the abstract
  set lef $results/ecd_chip.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef"

  # List the pads by side, in the order of their rows
  set pads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set side [pad_side $box]
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      set name [[$pad_pin getNet] getName]
    } else {
      set name [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} $master]
    }
    if {$side in {north south}} {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lappend pads [list $side $along $name $master [$inst getName]]
  }
  set csv $results/ecd_chip_pads.csv
  set out [open $csv w]
  puts $out "side,index,pin,pad cell,instance,centre (um)"
  foreach side {north east south west} {
    set index 0
    foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
      lassign $pad side along name master inst
      puts $out [format "%s,%d,%s,%s,%s,%.2f" $side [incr index] $name $master $inst $along]
    }
  }
  close $out
  puts "views: wrote $csv with [llength $pads] pads"

  # List the partition's pins by bus
  set part [[ord::get_db] findMaster ecd_part]
  set buses {}
  foreach mterm [$part getMTerms] {
    set bus [regsub {\[\d+\]$} [$mterm getName] ""]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set key [list $bus [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $layer]
        set x0 [expr {[$geometry xMin] / double($dbu)}]
        set y0 [expr {[$geometry yMin] / double($dbu)}]
        set x1 [expr {[$geometry xMax] / double($dbu)}]
        set y1 [expr {[$geometry yMax] / double($dbu)}]
        if {[dict exists $buses $key]} {
          lassign [dict get $buses $key] bits shapes bx0 by0 bx1 by1
          set x0 [expr {min($x0, $bx0)}]
          set y0 [expr {min($y0, $by0)}]
          set x1 [expr {max($x1, $bx1)}]
          set y1 [expr {max($y1, $by1)}]
        } else {
          set bits {}
          set shapes 0
        }
        dict set buses $key [list [lsort -unique [concat $bits [$mterm getName]]] [incr shapes] $x0 $y0 $x1 $y1]
      }
    }
  }
  set csv $results/ecd_part_pins.csv
  set out [open $csv w]
  puts $out "pin,bits,direction,use,layer,shapes,x from,y from,x to,y to (um)"
  foreach key [lsort -real -index 1 [lmap {key value} $buses {list $key [lindex $value 3]}]] {
    set key [lindex $key 0]
    lassign $key bus direction use layer
    lassign [dict get $buses $key] bits shapes x0 y0 x1 y1
    puts $out [format "%s,%d,%s,%s,%s,%d,%.2f,%.2f,%.2f,%.2f" $bus [llength $bits] $direction $use $layer $shapes $x0 $y0 $x1 $y1]
  }
  close $out
  puts "views: wrote $csv with [dict size $buses] pins and buses of [$part getName], [expr {[$part getWidth] / double($dbu)}] x [expr {[$part getHeight] / double($dbu)}] um"
} else {
  # Extract the layout and scale it to this corner
  # The kit's rules are nominal, so the corner's capacitance is scaled as the
  # layout flow scales it.
  source $platform/setRC.tcl
  source flow/common/chip_extract.tcl
  set scale [dict get $chip_capacitance_scale $view]
  set nominal $results/views_$view.spef
  chip_extract $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  file delete $nominal
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "views: $nominal does not count capacitance in 1 PF"
  }
  set spef $results/ecd_chip_$view.spef
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  puts "views: wrote $spef, capacitance scaled by $scale"

  # Time the function at this corner behind the built tree
  set ::clock_tree_built 1
  read_sdc $::env(CHIP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Write the timing model
  set lib $results/ecd_chip_$view.lib
  write_timing_model -library_name ecd_chip_$view -cell_name ecd_chip $lib
  puts "views: wrote $lib"
}
