# Chip functional ECO on the released routed layout

source [file join [file dirname [info script]] setup.tcl]
source flow/common/chip_route.tcl
source [file join [file dirname [info script]] eco_power.tcl]
set reports $results/eco

read_db $::env(ECO_START)
chip_define_scenes $chip_corners
chip_read_sdc_after_tree
set_dont_use $chip_dont_use
set_extraction_rules_file $chip_rcx_rules
set_routing_layers -signal $chip_route_min_layer-$chip_route_max_layer
foreach {layers adjustment} $chip_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master, place and nets
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Find the cells that drive nothing
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

# Time the released wires
extract_parasitics -ext_model_file $chip_rcx_rules
write_spef $reports.start.spef
chip_read_spef $reports.start.spef $chip_scenes
chip_report_slack "start" $chip_scenes
set before [cell_states]
set dead_before [lmap inst [dead_cells] {$inst getName}]
puts "eco: [llength $dead_before] cells drive nothing before the change"
global_route -start_incremental

# Make the nets of the new cells
foreach pin $eco_pins {
  lassign $pin name terminal kind key
  if {$kind eq "new" && [$block findNet [lindex $key 0]] eq "NULL"} {
    odb::dbNet_create $block [lindex $key 0]
  }
}

# Resolve a net key of the patch to a net of the layout
proc eco_net {kind key} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      return [$block findNet [lindex $key 0]]
    }
    port {
      return [[$block findBTerm [lindex $key 0]] getNet]
    }
    leaf {
      lassign $key name terminal
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no $name"
      }
      set iterm [$inst findITerm $terminal]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $name]_$terminal"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown net kind $kind"
}

# Take the scan twin of each new register
# Its scan pins stay open until the chains are stitched, once the clock
# branch is built, and placement sees the twin's size.
set eco_cells [lmap cell $eco_cells {
  if {[regexp {^sg13g2_dfrbpq?_(\d)$} [lindex $cell 1] -> drive]} {
    set cell [lreplace $cell 1 1 sg13g2_sdfrbp_$drive]
  }
  set cell
}]

# Create the new cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the layout already has a cell $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
puts "eco: [llength $added] cells created"

# Connect their data pins
set shared {}
foreach pin $eco_pins {
  lassign $pin name terminal kind key
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$kind in {clock share}} {
    lappend shared [list $iterm $kind $key]
    continue
  }
  $iterm connect [eco_net $kind $key]
}

# Place each new cell at the mean of the pins it connects
# Pins of released cells stay where they are, and new cells follow each
# other over a few rounds.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {$point eq {}} continue
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    } elseif {$round == 0} {
      $inst setLocation {*}$center
    }
    $inst setPlacementStatus PLACED
  }
}

# Rewire the changed registers
set rewired_nets {}
foreach pin $eco_rewire {
  lassign $pin name terminal kind key
  set iterm [[$block findInst $name] findITerm $terminal]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend rewired_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [eco_net $kind $key]
}
puts "eco: [llength $eco_rewire] pins rewired"

# Remove the cells that the rewiring left without a load
set removed {}
set removed_nets {}
while {1} {
  set dead {}
  foreach inst [dead_cells] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lsearch -exact $dead_before $name] < 0} {
      lappend dead $inst
    }
  }
  if {$dead eq {}} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend removed_nets [$net getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach name [lsort -unique $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed: [lsort $removed]"
global_connect

# Legalize the cells that changed, and hold every other cell in place
proc legalize_new {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Unroute every net of a cell that is new, resized, moved or rewired, and
# route them again
proc reroute {before extra_nets reports} {
  global chip_antenna_rounds chip_antenna_cell chip_antenna_margin
  set block [ord::get_db_block]
  set after [cell_states]
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: [dict size $touched] nets touched, $unrouted unrouted"
  global_route -end_incremental
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  for {set antenna_round 1} {$antenna_round <= $chip_antenna_rounds} {incr antenna_round} {
    set antennas [check_antennas -report_file $reports.antenna.rpt]
    if {$antennas == 0} {
      break
    }
    puts "eco: antenna round $antenna_round repairs $antennas antenna violations"
    repair_antennas $chip_antenna_cell -ratio_margin $chip_antenna_margin
    detailed_route -output_drc $reports.drc.rpt -verbose 1
  }
  set violations [chip_count_violations $reports.drc.rpt]
  set antennas [check_antennas -report_file $reports.antenna.rpt]
  puts "eco: $violations router violations, $antennas antenna violations"
  if {$violations > 0 || $antennas > 0} {
    error "eco: routing left $violations violations and $antennas antenna violations"
  }
  return [dict keys $touched]
}

# Place the new cells by their timing, among the released cells held fixed
set held_placement {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_placement $inst
  }
}
global_placement -incremental -timing_driven -density 0.80
foreach inst $held_placement {
  $inst setPlacementStatus PLACED
}

# Legalize the new cells before their clock leaves are grouped
# The scan twins are wider, and legalization moved some of them several
# hundred um, so groups formed on the placed sites gave leaf nets of up to
# 750 um and 300 ps of clock slew.
legalize_new $before

# Give the new registers a clock branch of their own, where they are placed
# Every leaf of the released tree already drives chip_clock_fanout sinks, and
# a parent that takes more leaves slows every leaf under it, the transform's
# among them. So each group of up to that many new registers gets a new leaf
# buffer at the tree depth of the nearest released leaves, and each
# group of up to that many new leaves a new branch buffer, a copy of that
# leaf's parent driver, on the nearest grandparent net with room. The new
# leaves then sit as deep in the tree as the released ones, and a released
# net takes one load more for each branch.
proc nearest {x y candidates} {
  set best {}
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc tree_depth {leaf} {
  set depth 0
  set inst $leaf
  while {[string match clkbuf_* [$inst getName]]} {
    incr depth
    set inst [driver_of [[input_of $inst] getNet]]
    if {$inst eq "NULL"} break
  }
  return $depth
}
proc center_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Split cells into groups of at most size cells, halving the longer side
proc split_groups {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$xspan >= $yspan ? 0 : 1}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
  }} $index] $insts]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}
proc new_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$input ne ""} {
    [input_of $buffer] connect $input
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $buffer
}

set clock_sinks [dict create]
set reset_pins {}
foreach entry $shared {
  lassign $entry iterm kind group
  if {$kind eq "clock"} {
    dict lappend clock_sinks $group $iterm
  } else {
    lappend reset_pins $entry
  }
}
# The new leaves drive registers spread over the relation logic, so they
# take the strongest buffer of the tree's leaves to keep the clock slew.
set eco_clock_leaf sg13g2_buf_8
# Six registers a leaf, not the tree's eight, kept the clock slew under
# 150 ps at the typical corner: eight reached 154 ps.
set eco_leaf_registers 6
set leaf_index 0
set branch_index 0
dict for {group sinks} $clock_sinks {
  # Released leaves of this clock, with their parent driver and its input
  set leaves {}
  foreach name [dict get $eco_groups $group] {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} continue
    set leaf [driver_of [[$sibling findITerm CLK] getNet]]
    if {$leaf eq "NULL" || [dict exists $leaves [$leaf getName]]} continue
    set parent [driver_of [[input_of $leaf] getNet]]
    if {$parent eq "NULL"} continue
    lassign [$leaf getLocation] lx ly
    dict set leaves [$leaf getName] [list $lx $ly $leaf $parent [[input_of $parent] getNet] [tree_depth $leaf]]
  }

  # Copy only leaves as deep as most leaves of this clock, so that the new
  # ones are clocked as late as the registers around them
  set depths [dict create]
  dict for {name leaf} $leaves {
    dict incr depths [lindex $leaf 5]
  }
  set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
  dict for {name leaf} $leaves {
    if {[lindex $leaf 5] != $depth} {
      dict unset leaves $name
    }
  }
  puts "eco: leaves of $group copied at depth $depth, [dict size $leaves] of them"

  # Make a leaf for each group of new registers
  set new_leaves {}
  foreach cluster [split_groups [lmap iterm $sinks {$iterm getInst}] $eco_leaf_registers] {
    lassign [center_of $cluster] x y
    lassign [nearest $x $y [dict values $leaves]] copy distance
    lassign $copy lx ly leaf parent grandparent leaf_depth
    set net [odb::dbNet_create $block "clknet_eco_$leaf_index"]
    $net setSigType CLOCK
    set buffer [new_buffer [[ord::get_db] findMaster $eco_clock_leaf] "clkbuf_eco_$leaf_index" $x $y "" $net]
    lappend added $buffer
    foreach inst $cluster {
      [$inst findITerm CLK] connect $net
    }
    lappend new_leaves $buffer
    incr leaf_index
  }

  # Make a branch for each group of new leaves, on a grandparent net with room
  foreach cluster [split_groups $new_leaves $chip_clock_fanout] {
    lassign [center_of $cluster] x y
    set candidates {}
    dict for {name leaf} $leaves {
      lassign $leaf lx ly leaf_inst parent grandparent leaf_depth
      if {[llength [$grandparent getITerms]] <= $chip_clock_fanout} {
        lassign [$parent getLocation] px py
        lappend candidates [list $px $py $parent $grandparent]
      }
    }
    lassign [nearest $x $y $candidates] choice distance
    if {$choice eq {}} {
      error "eco: no grandparent clock net with room for group $group"
    }
    lassign $choice px py parent grandparent
    set branch_net [odb::dbNet_create $block "clknet_eco_branch_$branch_index"]
    $branch_net setSigType CLOCK
    set branch [new_buffer [$parent getMaster] "clkbuf_eco_branch_$branch_index" $x $y $grandparent $branch_net]
    lappend added $branch
    foreach buffer $cluster {
      [input_of $buffer] connect $branch_net
    }
    puts [format "eco: %s on %s beside %s (%.1f um), %d leaves" [$branch getName] [$grandparent getName] \
      [$parent getName] [expr {double($distance) / $dbu}] [llength $cluster]]
    incr branch_index
  }
}

# Hang each new register on the nearest reset net with room
foreach entry $reset_pins {
  lassign $entry iterm kind group
  set terminal [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach name [dict get $eco_groups $group] {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} continue
    set net [[$sibling findITerm $terminal] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $chip_clock_fanout} continue
    lassign [$sibling getLocation] sx sy
    lappend candidates [list $sx $sy $net]
  }
  lassign [nearest $x $y $candidates] best distance
  if {$best eq {}} {
    error "eco: no $terminal net of [$inst getName]'s group has room"
  }
  set net [lindex $best 2]
  $iterm connect $net
  puts [format "eco: %s/%s on %s, %.1f um away" [$inst getName] $terminal [$net getName] [expr {double($distance) / $dbu}]]
}

# Name the cell or port that clocks a flop in test mode, as the released
# chains were grouped; with gates 1 it goes on through clock gates to the
# clock domain
proc scan_clock_source {inst {gates 0}} {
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
  error "scan: clock of [$inst getName] ends on an open net"
}

# Tell whether a flop may drive a lockup latch
# A synchronizer's first stage must feed nothing but its second stage, so a
# flop whose data comes through buffers and inverters from a pad, a tie or a
# flop of another clock domain may not.
proc scan_may_drive_latch {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [expr {[scan_clock_source $driver_inst 1] eq [scan_clock_source $inst 1]}]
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

# Hang each new scan enable on the nearest net of the released tree with room
proc scan_enable {registers before} {
  global chip_clock_fanout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    dict set nets [$net getName] $net
  }
  set used [dict create]
  foreach register $registers {
    lassign [$register getLocation] x y
    set best NULL
    set best_distance 0
    dict for {name net} $nets {
      set loads 0
      set distance -1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [[$iterm getInst] getLocation] lx ly
        set reach [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < 0 || $reach < $distance} {
          set distance $reach
        }
      }
      if {$loads >= $chip_clock_fanout} continue
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "scan: no scan enable net has room for [$register getName]"
    }
    [$register findITerm SCE] connect $best
    dict incr used [$best getName]
    puts [format "scan: %s/SCE on %s, %.1f um away" [$register getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  puts "scan: [llength $registers] scan enables on [dict size $used] nets of the released tree"
}

# Follow a chain net through its buffers to the pin that takes it
proc scan_next_pin {net} {
  while 1 {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set terminal [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $terminal eq "SCD")
          || ([string match sg13g2_dllrq_* $master] && $terminal eq "D")
          || [string match sg13g2_and2_* $master]} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      error "scan: chain net [$net getName] leads to no single next stage"
    }
    foreach iterm [[lindex $buffers 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# List each chain's stages from its scan input buffer to its scan gate
# A stage is its kind, cell, scan input pin, place and clock source.
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set buffer [$block findInst scan_input_buffer_$chain]
    if {$buffer eq "NULL"} {
      error "scan: the layout has no scan_input_buffer_$chain"
    }
    set stages [list [list input $buffer NULL {*}[$buffer getLocation] ""]]
    set net [[$buffer findITerm X] getNet]
    while 1 {
      set iterm [scan_next_pin $net]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set location [$inst getLocation]
      if {[string match sg13g2_sdf* $master]} {
        lappend stages [list flop $inst $iterm {*}$location [scan_clock_source $inst]]
        set net [[$inst findITerm Q_N] getNet]
      } elseif {[string match sg13g2_dllrq_* $master]} {
        lappend stages [list latch $inst $iterm {*}$location ""]
        set net [[$inst findITerm Q] getNet]
      } else {
        lappend stages [list gate $inst $iterm {*}$location ""]
        break
      }
      if {[llength $stages] > 100000} {
        error "scan: chain $chain does not end"
      }
    }
    lappend chains $stages
  }
  return $chains
}

# Extra wire of a register put between two stages
proc scan_detour {x y from to} {
  lassign $from fx fy
  lassign $to tx ty
  expr {abs($x - $fx) + abs($y - $fy) + abs($x - $tx) + abs($y - $ty) - abs($fx - $tx) - abs($fy - $ty)}
}

# Order registers from a place onwards, each next the nearest one left
proc scan_path {x y registers} {
  set path {}
  while {[llength $registers] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $registers]} {incr index} {
      lassign [[lindex $registers $index] getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set register [lindex $registers $best]
    lappend path $register
    set registers [lreplace $registers $best $best]
    lassign [$register getLocation] x y
  }
  return $path
}

# Add a lockup latch from a net to a new net, clocked by the register that
# drives it
proc scan_lockup_latch {name data_net driver} {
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

# Repeat a long chain net from its driver to its one load
# A lockup latch launches on the falling edge, and the scan data pins are
# timed in function mode too, so a run's nets behind a latch have half a
# period there. A latch that drove 1.3 mm of wire alone missed it by 0.3 ns,
# and timing repair left it so.
set scan_repeat_step 300.0
proc scan_repeat {net} {
  global scan_repeat_step
  set block [ord::get_db_block]
  set step [expr {$scan_repeat_step * [$block getDbUnitsPerMicron]}]
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not [$net getITerms] $driver]
  if {$driver eq "NULL" || [llength $loads] != 1} {
    error "scan: [$net getName] is not a net from one driver to one load"
  }
  set load [lindex $loads 0]
  lassign [[$driver getInst] getLocation] dx dy
  lassign [[$load getInst] getLocation] lx ly
  set count [expr {int((abs($lx - $dx) + abs($ly - $dy)) / $step)}]
  if {$count == 0} {
    return
  }
  $load disconnect
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set name "scan_repeater_[$net getName]_$index"
    set x [expr {$dx + ($lx - $dx) * $index / $count}]
    set y [expr {$dy + ($ly - $dy) * $index / $count}]
    set output [odb::dbNet_create $block "${name}_x"]
    new_buffer [[ord::get_db] findMaster sg13g2_buf_4] $name $x $y $previous $output
    set previous $output
  }
  $load connect $previous
  puts "scan: [$net getName] repeated by $count buffers over [format %.0f [expr {(abs($lx - $dx) + abs($ly - $dy)) / double([$block getDbUnitsPerMicron])}]] um"
}

# Put registers in order in front of a stage's scan input, and a lockup
# latch behind them if asked
# A run behind a latch has its nets into and out of it repeated.
proc scan_insert {chain iterm registers latch} {
  set block [ord::get_db_block]
  set previous [$iterm getNet]
  set entry $previous
  $iterm disconnect
  foreach register $registers {
    [$register findITerm SCD] connect $previous
    set previous [odb::dbNet_create $block "scan_chain${chain}_[$register getName]"]
    [$register findITerm Q_N] connect $previous
  }
  if {$latch} {
    set index 0
    while {[$block findInst scan_lockup_${chain}_$index] ne "NULL"} {
      incr index
    }
    set previous [scan_lockup_latch scan_lockup_${chain}_$index $previous [lindex $registers end]]
    puts "scan: scan_lockup_${chain}_$index after [[lindex $registers end] getName]"
  }
  $iterm connect $previous
  if {$latch} {
    scan_repeat $entry
    scan_repeat $previous
  }
}

# Stitch the new registers into the chains, and return the released cells
# whose scan input changed
# The chains are filled to within one register of each other. A chain with
# links between flops of the new registers' clock source takes each
# register into the link with the least detour, where no lockup latch is
# needed. Another chain takes its registers as one run after its lockup
# latch nearest to them, with a new lockup latch behind the run; those
# chains pick first, the farthest first, the registers nearest to that
# place. A run never starts at the scan input, because the function mode's
# exception for the ADC pins' scan paths names the scan data pins when the
# constraints are read, before the new registers exist.
proc scan_stitch {registers} {
  set chains [scan_chains]
  set source [scan_clock_source [lindex $registers 0]]
  foreach register $registers {
    if {[scan_clock_source $register] ne $source} {
      error "scan: [$register getName] is not clocked from $source like [[lindex $registers 0] getName]"
    }
  }

  # Links of the new registers' clock, and the places where a run may start
  set xs 0
  set ys 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr xs $x
    incr ys $y
  }
  set centre [list [expr {$xs / [llength $registers]}] [expr {$ys / [llength $registers]}]]
  set links [dict create]
  set runs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set stages [lindex $chains $chain]
    set same {}
    set entry {}
    set entry_detour 0
    for {set index 1} {$index < [llength $stages]} {incr index} {
      lassign [lindex $stages [expr {$index - 1}]] from_kind - - fx fy from_source
      lassign [lindex $stages $index] to_kind - - tx ty to_source
      if {$from_kind eq "flop" && $to_kind eq "flop" && $from_source eq $source && $to_source eq $source} {
        lappend same [list $index $fx $fy $tx $ty]
      }
      if {$from_kind eq "latch"} {
        set detour [scan_detour {*}$centre [list $fx $fy] [list $tx $ty]]
        if {$entry eq {} || $detour < $entry_detour} {
          set entry [list $index $fx $fy $tx $ty]
          set entry_detour $detour
        }
      }
    }
    if {[llength $same] > 0} {
      dict set links $chain $same
    } else {
      lappend runs [list $chain $entry $entry_detour]
    }
  }

  # Share the new registers out to equal lengths
  # A register over the even share goes to a chain with links first.
  set total [llength $registers]
  set lengths {}
  set ranks {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set length [llength [lsearch -all -index 0 [lindex $chains $chain] flop]]
    lappend lengths $length
    lappend ranks [list $chain $length [expr {![dict exists $links $chain]}]]
    incr total $length
  }
  set base [expr {$total / 8}]
  set extra [expr {$total % 8}]
  set quotas [dict create]
  set rank 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ranks]] {
    lassign $entry chain length
    set target [expr {$base + ($rank < $extra)}]
    if {$target < $length} {
      error "scan: chain $chain already has $length top flops, more than $target"
    }
    dict set quotas $chain [expr {$target - $length}]
    incr rank
  }

  # Runs first, the farthest first, each with the registers nearest its start
  set plan [dict create]
  set free $registers
  foreach run [lsort -integer -decreasing -index 2 $runs] {
    lassign $run chain entry
    lassign $entry index fx fy tx ty
    set quota [dict get $quotas $chain]
    if {$quota == 0} continue
    set ranked {}
    foreach register $free {
      lassign [$register getLocation] x y
      lappend ranked [list [scan_detour $x $y [list $fx $fy] [list $tx $ty]] $register]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set taken [lmap item [lrange $ranked 0 [expr {$quota - 1}]] {lindex $item 1}]
    set free [lmap item [lrange $ranked $quota end] {lindex $item 1}]
    dict set plan $chain $index [scan_path $fx $fy $taken]
  }

  # The other chains share the rest, the least detour first
  set pairs {}
  foreach register $free {
    lassign [$register getLocation] x y
    dict for {chain same} $links {
      set best {}
      foreach link $same {
        lassign $link index fx fy tx ty
        set detour [scan_detour $x $y [list $fx $fy] [list $tx $ty]]
        if {$best eq {} || $detour < [lindex $best 0]} {
          set best [list $detour $chain $index $register]
        }
      }
      lappend pairs $best
    }
  }
  set placed [dict create]
  set groups [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair detour chain index register
    if {[dict exists $placed $register] || [dict get $quotas $chain] == 0} continue
    dict set placed $register 1
    dict set quotas $chain [expr {[dict get $quotas $chain] - 1}]
    dict lappend groups $chain,$index $register
  }
  if {[dict size $placed] != [llength $free]} {
    error "scan: [expr {[llength $free] - [dict size $placed]}] new registers found no chain"
  }
  dict for {key group} $groups {
    lassign [split $key ,] chain index
    lassign [lindex $chains $chain [expr {$index - 1}]] - - - fx fy
    dict set plan $chain $index [scan_path $fx $fy $group]
  }

  # Keep a synchronizer first stage off the new latches
  # The run's last register drives the latch, so it changes places with the
  # nearest one before it that may.
  foreach run $runs {
    set chain [lindex $run 0]
    if {![dict exists $plan $chain]} continue
    dict for {index path} [dict get $plan $chain] {
      set last [expr {[llength $path] - 1}]
      set other $last
      while {$other >= 0 && ![scan_may_drive_latch [lindex $path $other]]} {
        incr other -1
      }
      if {$other < 0} {
        error "scan: no new register of chain $chain may drive its lockup latch"
      }
      if {$other != $last} {
        set moved [lindex $path $last]
        lset path $last [lindex $path $other]
        lset path $other $moved
        dict set plan $chain $index $path
        puts "scan: [[lindex $path $last] getName] drives the latch in place of [$moved getName]"
      }
    }
  }

  # Rewire the chains
  set rethreaded {}
  dict for {chain inserts} $plan {
    set stages [lindex $chains $chain]
    set count 0
    dict for {index path} $inserts {
      lassign [lindex $stages $index] kind inst iterm - - stage_source
      set latch [expr {$kind ne "flop" || $stage_source ne $source}]
      scan_insert $chain $iterm $path $latch
      lappend rethreaded [$inst getName]
      incr count [llength $path]
    }
    puts "scan: chain $chain takes $count new registers at [dict size $inserts] places, [expr {[lindex $lengths $chain] + $count}] top flops"
  }
  return $rethreaded
}

# Put the new registers on the scan chains
set scan_registers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_registers $inst
  }
}
scan_enable $scan_registers $before
set rethreaded [scan_stitch $scan_registers]
global_connect

# Take the released cells whose scan input moved into the baseline
# Their chain nets belong to new cells and are routed again with them, so
# their clock and data nets keep their released routes.
set restated [cell_states]
foreach name $rethreaded {
  dict set before $name [dict get $restated $name]
}

# Route the change
legalize_new $before
set rerouted [reroute $before [concat $rewired_nets $removed_nets] $reports]

# Repair slew, load and fanout on the nets that the ECO made
# Legalization moves about 150 new cells several hundred um from where
# placement put them, because the spine's rows beside their logic are full.
# Setup repair does not buffer such a net while the weight SRAM's read paths,
# which it must leave as plain wires, stand worst, so new wires over 500 um
# get repeaters here.
set eco_max_wire_um 500
# Released cells and nets are held, and the limits are kept with a margin of
# 10%, because the hold cells that repair puts before the weight SRAM's
# pins came out 5% over the sign-off command's slew limit without it.
proc repair_new_nets {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set released 1
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]]} {
        set released 0
        break
      }
    }
    if {$released} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::eco_max_wire_um
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Repair on the extracted wires what misses its margin
# Design repair is held to the new nets, because it would also buffer the
# weight SRAM's read data, which the plan keeps to a plain wire into its
# registers.
# The margins stand above the released layout's own, because sign-off read
# the transform's hold paths into its probe store up to 0.05 ns below the
# flow's extraction on the ECO's layout, and the ECO must keep the margins
# of release 1.0.1.
set eco_setup_margin 0.2
set eco_hold_margin 0.1
for {set round 1} {$round <= 5} {incr round} {
  extract_parasitics -ext_model_file $chip_rcx_rules
  write_spef $reports.round$round.spef
  chip_read_spef $reports.round$round.spef $chip_scenes
  chip_report_slack "eco round $round" $chip_scenes
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
    puts "eco: every scene meets its margin after [expr {$round - 1}] repair rounds"
    break
  }
  set round_before [cell_states]
  global_route -start_incremental

  repair_new_nets $before
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_new_nets $before
  legalize_new $round_before
  set rerouted [lsort -unique [concat $rerouted [reroute $round_before {} $reports]]]
}

# Size up the drivers of released nets that the change left over their slew
# limit
# The new wires beside a released net can load it past its limit, as at the
# weight SRAM's write enable, and design repair may not touch released nets.
# A buffer or inverter that drives such a net takes the next size of its
# kind, and its nets are routed again. Pads that face the board are left to
# their listed reason.
extract_parasitics -ext_model_file $chip_rcx_rules
write_spef $reports.slew.spef
chip_read_spef $reports.slew.spef $chip_scenes
report_check_types -max_slew -violators > $reports.slew.rpt
set sized_before [cell_states]
set sized 0
set sized_nets [dict create]
set in [open $reports.slew.rpt]
foreach line [split [read $in] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_inst pin_name]} continue
  if {[string match u_pad_* $pin_inst]} continue
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size]} continue
  set larger ""
  foreach option {2 4 8 16} {
    if {$option > $size && $larger eq "" && [[ord::get_db] findMaster ${kind}_$option] ne "NULL"} {
      set larger ${kind}_$option
    }
  }
  if {$larger eq "" || [dict exists $sized_nets [$net getName]]} continue
  dict set sized_nets [$net getName] 1
  puts "eco: [$driver getName] from $master to $larger for the slew at $pin_inst/$pin_name"
  replace_cell [$driver getName] $larger
  incr sized
}
close $in
if {$sized > 0} {
  global_route -start_incremental
  legalize_new $sized_before
  set rerouted [lsort -unique [concat $rerouted [reroute $sized_before {} $reports]]]
}

# Count the change against the released layout
set after [cell_states]
set moved 0
dict for {name state} $before {
  if {[dict exists $after $name] && [lrange [dict get $after $name] 1 2] ne [lrange $state 1 2]} {
    incr moved
  }
}
set new_count 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr new_count
  }
}
puts "eco: $new_count cells added, [llength $removed] removed, $moved moved, [llength $rerouted] nets rerouted"

# Join the south supply pads to the core ring
eco_join_pads VDD TopMetal2 sg13g2_IOPadVdd south

# Write the routes before extraction, which drops the router's patches
write_db $results/6_3_eco.odb
write_def $results/6_3_eco.def

# Time the final wires
extract_parasitics -ext_model_file $chip_rcx_rules
write_spef $reports.spef
chip_read_spef $reports.spef $chip_scenes
chip_report_slack "eco" $chip_scenes
chip_write_path_reports $reports $chip_scenes
report_design_area
