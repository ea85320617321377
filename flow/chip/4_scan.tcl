# Scan flop swap and chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
set block [ord::get_db_block]
set die [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal Metal1-Metal5

# Core-side net of an input pad
proc pad_input_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad"} continue
    return [[[$iterm getInst] findITerm p2c] getNet]
  }
  error "no input pad on $port"
}

# Swap every plain flop of the top for its scan twin
# Each scan input takes the flop's own data until the chains are stitched, so
# the function stays as it was. The twin has Q_N, which nothing else reads, so
# the chain leaves each flop on a net of its own and hold repair in shift can
# pad it without touching a functional net.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [pad_input_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_(\d)$} $name -> drive]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster "sg13g2_sdfrbp_$drive"] $inst_name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets D]
    incr count
  }
  puts "scan: swapped $count flops"
}

# Find the AND gate that holds a partition's scan input low outside shift
proc scan_gate {part bit} {
  set driver [[[$part findITerm "scan_in\[$bit\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_and2_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_in\[$bit\] of [$part getName] is not driven by its scan gate"
  }
  return [$driver getInst]
}

# Name the cell or port that clocks a flop in test mode
# The clock net is followed back through buffers and inverters to the first
# gate, mux or pad. Flops with one source share a branch of the tree. With
# gates 1 it goes on through clock gates too, and names the clock domain.
proc clock_source {inst {gates 0}} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port [[lindex $bterms 0] getName]" : "net [$net getName]"}]
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } elseif {$gates && [regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } else {
      return [$driver_inst getName]
    }
  }
  error "clock of [$inst getName] ends on an open net"
}

# Tell whether a flop may drive a lockup latch
# A synchronizer's first stage must feed nothing but its second stage, and the
# crossing check takes a latch as a further load, where it ignores a scan
# input. A flop whose data comes, through buffers and inverters only, from a
# pad, a tie cell or a flop of another clock domain is taken for a first stage.
proc may_drive_latch {inst domains} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [expr {[dict get $domains [$driver_inst getName]] eq [dict get $domains [$inst getName]]}]
    }
    if {[regexp {^sg13g2_(tie|IOPad)} $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return 1
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

# Add a lockup latch from net to a new net, clocked by the clock of the
# flop that drives it
# The latch is open while that clock is low, so a bit launched on its rising
# edge reaches the next branch half a period later, whatever the skew.
proc add_lockup_latch {name data_net driver} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [$driver getLocation] x y
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$driver findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Stitch the top's segments by clock branch, then by location
# Flops are grouped by the cell that clocks them in test mode. The groups are
# taken from the north end of the spine to the south end by their centre, each
# in a serpentine that turns at every other group, and the list is cut into
# eight equal segments, so chain k, whose partition k/2 lies in the north pair
# for k < 4, takes the segment nearest it. Segment k starts at the pad of
# adc(k/2)_data[k%2] through a buffer of its own and ends through a lockup
# latch at the scan gate in front of scan_in[k%2] of partition k/2. A lockup
# latch also stands wherever the segment changes branch.
proc stitch_scan_chains {partitions} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {20 * 3.78 * $dbu}]

  # Group the flops by clock source
  set groups [dict create]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend groups [clock_source $inst] $inst
    dict set domains [$inst getName] [clock_source $inst 1]
  }

  # Order the groups by their centre, north first
  set centres {}
  dict for {source members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
    }
    lappend centres [list $source [expr {$sum / [llength $members]}]]
  }
  set flops {}
  set turn 0
  foreach entry [lsort -real -decreasing -index 1 $centres] {
    set source [lindex $entry 0]
    puts "scan: [format %5d [llength [dict get $groups $source]]] flops clocked from $source"
    set ordered {}
    foreach inst [dict get $groups $source] {
      lassign [$inst getLocation] x y
      set stripe [expr {int(($::die * $dbu - $y) / $band)}]
      if {$turn} {
        set stripe [expr {-$stripe}]
      }
      set key [expr {$stripe % 2 ? -$x : $x}]
      lappend ordered [list $stripe $key [$inst getName] $inst $source]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lappend flops {*}$ordered
    set turn [expr {!$turn}]
  }

  # Turn each segment so that it starts at the end nearer its scan input pad
  # The scan input's path in function mode is bounded by the ADC port budget,
  # and it carries the shift hold cells of the segment's first flop.
  set total [llength $flops]
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $total / 8}]
    set last [expr {($chain + 1) * $total / 8 - 1}]
    set pad_net [pad_input_net "adc[expr {$chain / 2}]_data\[[expr {$chain % 2}]\]"]
    foreach iterm [$pad_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "p2c"} {
        set pad_box [[$iterm getInst] getBBox]
      }
    }
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set distances {}
    foreach end [list $first $last] {
      lassign [[lindex $flops $end 3] getLocation] x y
      lappend distances [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
      set flops [lreplace $flops $first $last {*}[lreverse [lrange $flops $first $last]]]
      puts "scan: segment $chain turned to start next to its scan input pad"
    }
  }

  # Keep synchronizer first stages off the latches
  # Where a segment ends or changes branch after such a flop, it changes
  # places with the nearest flop before it on the same branch that may drive
  # the latch.
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $total / 8}]
    set last [expr {($chain + 1) * $total / 8 - 1}]
    for {set position $first} {$position <= $last} {incr position} {
      set source [lindex $flops $position 4]
      if {$position < $last && [lindex $flops [expr {$position + 1}] 4] eq $source} continue
      if {[may_drive_latch [lindex $flops $position 3] $domains]} continue
      set other [expr {$position - 1}]
      while {$other >= $first && ([lindex $flops $other 4] ne $source
                                  || ![may_drive_latch [lindex $flops $other 3] $domains])} {
        incr other -1
      }
      if {$other < $first} {
        error "scan: no flop of $source in chain $chain may drive its lockup latch"
      }
      set moved [lindex $flops $position]
      lset flops $position [lindex $flops $other]
      lset flops $other $moved
      puts "scan: [lindex $flops $position 2] drives the latch in place of [lindex $moved 2]"
    }
  }

  set first 0
  set latches 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set last [expr {($chain + 1) * $total / 8 - 1}]
    set part [dict get $partitions [expr {$chain / 2}]]
    set bit [expr {$chain % 2}]

    # Give the scan input a branch apart from the ADC capture logic
    # The buffer is kept out of repair, which would take it out again and
    # put the shift hold cells of the segment's first flop on the pad net.
    set pad_net [pad_input_net "adc[expr {$chain / 2}]_data\[$bit\]"]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_input_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops $first 3] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pad_net
    set previous [odb::dbNet_create $block "scan_input_$chain"]
    [$buffer findITerm X] connect $previous
    $buffer setDoNotTouch 1

    set driver NULL
    set driver_source ""
    set index 0
    foreach entry [lrange $flops $first $last] {
      lassign $entry - - name inst source
      if {$driver ne "NULL" && $source ne $driver_source} {
        set previous [add_lockup_latch "scan_lockup_${chain}_$index" $previous $driver]
        incr index
      }
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set output [$inst findITerm Q_N]
      if {[$output getNet] ne "NULL"} {
        error "scan: Q_N of $name is already in use"
      }
      set previous [odb::dbNet_create $block "scan_chain${chain}_$name"]
      $output connect $previous
      set driver $inst
      set driver_source $source
    }

    # Cross into the partition through a latch on the last flop's clock
    set previous [add_lockup_latch "scan_lockup_${chain}_$index" $previous $driver]
    incr index
    set gate [scan_gate $part $bit]
    set gate_in [$gate findITerm B]
    $gate_in disconnect
    $gate_in connect $previous

    # Put the scan gate beside its partition pin
    # The gate is kept as the RTL gives it, so repair never buffers its
    # output, and a gate left where the first placement put it drove the pin
    # across the spine at 2.8 ns.
    set pin_box [[$part findITerm "scan_in\[$bit\]"] getBBox]
    set part_box [$part getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(12.0 * $dbu)}]
    if {[$pin_box xMax] >= [$part_box xMax]} {
      set gate_x [expr {[$part_box xMax] + $gap}]
    } else {
      set gate_x [expr {[$part_box xMin] - $gap - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain has [expr {$last - $first + 1}] top flops and $index lockup latches into [$gate getName] and [$part getName]/scan_in\[$bit\]"
    incr latches $index
    set first [expr {$last + 1}]
  }
  puts "scan: $latches lockup latches"
}

swap_scan_flops
global_connect

# Place roughly, so the chains can follow the cells
global_placement -density 0.80

# Partitions by the ties on part_id
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecd_part"} continue
  set index 0
  foreach bit {1 0} {
    set driver [[[$inst findITerm "part_id\[$bit\]"] getNet] getFirstOutput]
    set index [expr {$index * 2 + [string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
  }
  dict set partitions $index $inst
}
stitch_scan_chains $partitions
global_connect

save_stage 4_scan
