# Chip floorplan check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {name ok detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Die
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
check "die 2792.6 um square" [expr {abs($die_width - 2792.6) < 0.001 && abs($die_height - 2792.6) < 0.001}] \
  "${die_width} x ${die_height} um"

# Pads by side
set ring_depth 316.3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master] && ![string match sg13g2_Filler* $master] && $master ne "sg13g2_Corner"} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$master eq "sg13g2_Corner"} continue
  if {$y0 >= $die_height - $ring_depth} {
    set side north; set along [expr {($x0 + $x1) / 2}]
  } elseif {$y1 <= $ring_depth} {
    set side south; set along [expr {($x0 + $x1) / 2}]
  } elseif {$x0 >= $die_width - $ring_depth} {
    set side east; set along [expr {($y0 + $y1) / 2}]
  } else {
    set side west; set along [expr {($y0 + $y1) / 2}]
  }
  set label $master
  if {[string match sg13g2_IOPad* $master] && ![regexp {Vdd|Vss} $master]} {
    set label ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "pad" || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] { set label [$bterm getName] }
    }
  } elseif {[string match sg13g2_Filler* $master]} {
    set label filler
  } else {
    set label [string map {sg13g2_IOPad ""} $master]
  }
  lappend ring($side) [list $along $label $master [$inst getOrient]]
}

set expected {north 27 east 20 south 27 west 24}
set supplies {
  north {Vdd 1 Vss 1 IOVdd 0 IOVss 0}
  east {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
  south {Vdd 2 Vss 2 IOVdd 1 IOVss 1}
  west {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
}
set adc_port {north 0 east 1 south 2 west 3}
set buses {
  north {out_clk out_data}
  south {core_clk rst_n test_mode scan_en pwm_sync}
  west {spi_sclk spi_cs_n spi_mosi spi_miso}
  east {}
}
foreach side {north east south west} {
  set pads [lsort -real -index 0 $ring($side)]
  set cells [lmap entry $pads {expr {[lindex $entry 1] eq "filler" ? [continue] : $entry}}]
  set names [lmap entry $cells {lindex $entry 1}]
  check "$side pad count" [expr {[llength $cells] == [dict get $expected $side]}] \
    "[llength $cells] of [dict get $expected $side]"

  # Supply pads
  set counts {}
  foreach kind {Vdd Vss IOVdd IOVss} { dict set counts $kind [llength [lsearch -all -exact $names $kind]] }
  check "$side supply pads" [expr {$counts eq [dict get $supplies $side]}] $counts

  # ADC port and its supply pair mid-side
  set port [dict get $adc_port $side]
  set group [lsearch -all -regexp $names "^adc${port}_(clk|frame|data\\\[\[0-9\]+\\\])$"]
  set first [tcl::mathfunc::min {*}$group]
  set last [tcl::mathfunc::max {*}$group]
  set inside [lrange $names $first $last]
  set extra [lsearch -all -inline -not -regexp $inside "^adc${port}_"]
  set middle [expr {([lindex $cells $first 0] + [lindex $cells $last 0]) / 2}]
  set centre [expr {$die_width / 2}]
  check "$side adc$port mid-side" \
    [expr {[llength $group] == 16 && [lsort $extra] eq {Vdd Vss} && abs($middle - $centre) <= 40.0}] \
    [format "16 pads with %s between, centred %.1f um from mid-side" $extra [expr {$middle - $centre}]]
  set pair [lsearch -all -regexp $inside {^(Vdd|Vss)$}]
  set pair_middle [expr {([lindex $cells [expr {$first + [lindex $pair 0]}] 0] + [lindex $cells [expr {$first + [lindex $pair end]}] 0]) / 2}]
  check "$side supply pair mid-side" [expr {abs($pair_middle - $centre) <= 40.0}] \
    [format "%.1f um from mid-side" [expr {$pair_middle - $centre}]]

  # Bus pads of the side
  set wanted [dict get $buses $side]
  set stray {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name "" base
    if {[regexp {^(adc|Vdd|Vss|IOVdd|IOVss)} $base]} continue
    if {$base ni $wanted} { lappend stray $name }
  }
  check "$side bus pads" [expr {![llength $stray]}] [expr {[llength $stray] ? "stray: $stray" : "only [join $wanted {, }]"}]

  # IOVDD needs a filler or a corner beside its +x edge and no VDD beside the other
  set bad {}
  for {set index 0} {$index < [llength $pads]} {incr index} {
    lassign [lindex $pads $index] along label master orient
    if {$label ne "IOVdd"} continue
    set toward_high [expr {$orient in {R0 MX R90 MXR90} ? 1 : 0}]
    set plus [expr {$toward_high ? $index + 1 : $index - 1}]
    set minus [expr {$toward_high ? $index - 1 : $index + 1}]
    set plus_label [expr {$plus >= 0 && $plus < [llength $pads] ? [lindex $pads $plus 1] : "corner"}]
    set minus_label [expr {$minus >= 0 && $minus < [llength $pads] ? [lindex $pads $minus 1] : "corner"}]
    if {$plus_label ni {filler corner} || $minus_label eq "Vdd"} { lappend bad "$plus_label|IOVdd|$minus_label" }
  }
  check "$side IOVDD spacing" [expr {![llength $bad]}] [expr {[llength $bad] ? $bad : "filler or corner on its +x edge"}]
}

# Supply ring
# A partition strap under the ring makes pdngen cut it, which leaves the side
# pads of that net without a path into the ring.
foreach net_name {VDD VSS} {
  set sides 0
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getWireShapeType] eq "RING"} { incr sides }
      }
    }
  }
  check "$net_name ring unbroken" [expr {$sides == 4}] "$sides ring segments, 4 wanted"
}

# Partitions
# Repair may have put buffers or inverters behind the ties on part_id.
proc tied_value {net} {
  set flip 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *tiehi* $master]} { return [expr {1 ^ $flip}] }
    if {[string match *tielo* $master]} { return $flip }
    if {[string match sg13g2_inv* $master]} {
      set flip [expr {1 ^ $flip}]
    } elseif {![string match sg13g2_buf* $master]} {
      error "[$net getName] is driven by $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecd_part"} continue
  set index 0
  foreach bit {1 0} {
    set index [expr {$index * 2 + [tied_value [[$inst findITerm "part_id\[$bit\]"] getNet]]}]
  }
  dict set partitions $index $inst
}
check "four partitions" [expr {[dict size $partitions] == 4}] "[dict size $partitions] found"
foreach {index place orient} {0 NW R0 1 NE MY 2 SE MY 3 SW R0} {
  set inst [dict get $partitions $index]
  set box($index) [box_of $inst]
  check "partition $index orientation" [expr {[$inst getOrient] eq $orient}] \
    "[$inst getName] [$inst getOrient], $place wants $orient"
}
lassign $box(0) nw_x0 nw_y0 nw_x1 nw_y1
lassign $box(1) ne_x0 ne_y0 ne_x1 ne_y1
lassign $box(2) se_x0 se_y0 se_x1 se_y1
lassign $box(3) sw_x0 sw_y0 sw_x1 sw_y1
check "partition columns" [expr {$nw_x0 == $sw_x0 && $ne_x0 == $se_x0 && $nw_x1 < $ne_x0 \
    && $nw_y0 > $sw_y1 && $ne_y0 > $se_y1}] \
  [format "west at x %.2f, east at x %.2f, NW and NE north of SW and SE" $nw_x0 $ne_x0]
set west_channel [expr {$nw_y0 - $sw_y1}]
set east_channel [expr {$ne_y0 - $se_y1}]
check "west channel at most 30 um" [expr {$west_channel <= 30.0}] [format "%.2f um" $west_channel]
check "east channel at most 30 um" [expr {$east_channel <= 30.0}] [format "%.2f um" $east_channel]
set spine_low $nw_x1
set spine_high $ne_x0
puts [format "info  spine                              %.2f um, %.2f to %.2f" \
  [expr {$spine_high - $spine_low}] $spine_low $spine_high]

# Weight SRAM
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} { set sram $inst }
}
lassign [box_of $sram] sram_x0 sram_y0 sram_x1 sram_y1
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]
check "weight SRAM R90" [expr {[$sram getOrient] eq "R90"}] "[$sram getName] [$sram getOrient]"
check "weight SRAM in the spine's north" \
  [expr {$sram_x0 >= $spine_low && $sram_x1 <= $spine_high && $sram_y0 >= $core_middle}] \
  [format "(%.2f %.2f) to (%.2f %.2f)" $sram_x0 $sram_y0 $sram_x1 $sram_y1]

# Columns in the core
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set column_height [expr {$nw_y1 - $sw_y0}]
check "columns inside the core" \
  [expr {$sw_y0 >= $core_y0 - 0.5 && $nw_y1 <= $core_y1 + 0.5 && $se_y0 >= $core_y0 - 0.5 && $ne_y1 <= $core_y1 + 0.5 \
    && $nw_x0 >= $core_x0 - 0.5 && $ne_x1 <= $core_x1 + 0.5}] \
  [format "column %.2f um (2 x %.2f + %.2f) in a core %.2f um tall" $column_height [expr {$nw_y1 - $nw_y0}] $west_channel [expr {$core_y1 - $core_y0}]]

# Rows of the top
# Rows may lie in the spine and in the strips north and south of the
# columns, inside the core and clear of every macro's halo. The SRAM's halo
# is 15 um, a partition's 10 um at its port edge and 6 um at its north and
# south edges, as the floorplan cuts them.
set halo 10.0
set strip_gap 6.0
set sram_halo 15.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set row_area 0.0
set strip_area 0.0
set stray {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lassign [list [expr {[$row_box xMin] / $dbu}] [expr {[$row_box yMin] / $dbu}] \
    [expr {[$row_box xMax] / $dbu}] [expr {[$row_box yMax] / $dbu}]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set row_area [expr {$row_area + $area}]
  set in_spine [expr {$x0 >= $spine_low + $halo - 0.01 && $x1 <= $spine_high - $halo + 0.01}]
  set in_strip [expr {$y1 <= min($sw_y0, $se_y0) - $strip_gap + 0.01 || $y0 >= max($nw_y1, $ne_y1) + $strip_gap - 0.01}]
  if {!$in_spine} { set strip_area [expr {$strip_area + $area}] }
  set clear [expr {$x0 >= $core_x0 - 0.01 && $x1 <= $core_x1 + 0.01 && $y0 >= $core_y0 - 0.01 && $y1 <= $core_y1 + 0.01}]
  foreach inst $macros {
    lassign [box_of $inst] m0 n0 m1 n1
    if {[[$inst getMaster] getName] eq "ecd_part"} {
      lassign [list $halo $strip_gap] keep_x keep_y
    } else {
      lassign [list $sram_halo $sram_halo] keep_x keep_y
    }
    if {$x0 < $m1 + $keep_x && $m0 - $keep_x < $x1 && $y0 < $n1 + $keep_y && $n0 - $keep_y < $y1} { set clear 0 }
  }
  if {!$clear || !($in_spine || $in_strip)} { lappend stray [$row getName] }
}
check "rows in the spine and the strips" [expr {![llength $stray] && $row_area > 0}] \
  [format "%d rows astray%s, %.0f um2 of rows, %.0f um2 of them in the strips" [llength $stray] \
    [expr {[llength $stray] ? ", such as [lindex $stray 0]" : ""}] $row_area $strip_area]

# Utilization of the routed rows
# Cells are every placed standard cell but the LEF's spacers (filler and decap
# cells). The rows are cut at the floorplan from an estimate of the routed
# area whose repair share comes from a routed top of the same RTL, so the
# routed top must hold 64% within 1 point.
set routed_def [expr {[info exists ::env(CHECK_ROUTED_DEF)] ? $::env(CHECK_ROUTED_DEF) : [file join [file dirname $::env(CHECK_DB)] 6_final.def]}]
set target 64.0
set tolerance 1.0
if {![file exists $routed_def]} {
  check "routed rows at 64% +- 1" 0 "no routed layout $routed_def"
} else {
  puts "info  reading $routed_def"
  set handle [open $routed_def]
  set routed_dbu 0
  set routed_rows 0.0
  set routed_cells 0.0
  set unknown {}
  set routed_die ""
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> routed_dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set routed_die [list [expr {($x1 - $x0) / double($routed_dbu)}] [expr {($y1 - $y0) / double($routed_dbu)}]]
      continue
    }
    if {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP (\d+)} $line -> site_name count_x count_y step_x]} {
      set site "NULL"
      foreach lib [[ord::get_db] getLibs] {
        if {$site eq "NULL"} { set site [$lib findSite $site_name] }
      }
      if {$site eq "NULL"} { lappend unknown $site_name; continue }
      set routed_rows [expr {$routed_rows + $count_x * $count_y * $step_x / double($routed_dbu) * [$site getHeight] / $dbu}]
      continue
    }
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0; continue }
    if {!$in_components || ![regexp {^\s*- \S+ (\S+)} $line -> master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { lappend unknown $master_name; continue }
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set routed_cells [expr {$routed_cells + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  close $handle
  set same_die [expr {[llength $routed_die] == 2 && abs([lindex $routed_die 0] - $die_width) < 0.001 \
    && abs([lindex $routed_die 1] - $die_height) < 0.001}]
  set current [expr {[file mtime $routed_def] >= [file mtime $::env(CHECK_DB)]}]
  set utilization [expr {$routed_rows > 0 ? 100.0 * $routed_cells / $routed_rows : 100.0}]
  check "routed rows at 64% +- 1" \
    [expr {$same_die && $current && ![llength $unknown] && abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% (%.0f of %.0f um2)%s%s%s" $utilization $routed_cells $routed_rows \
      [expr {$same_die ? "" : ", die differs from the placed layout"}] \
      [expr {$current ? "" : ", routed layout older than the placed one"}] \
      [expr {[llength $unknown] ? ", unknown [lindex $unknown 0]" : ""}]]
}

# Placed cells over the rows, for comparison
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "info  %-34s %.1f%% (%.0f of %.0f um2)" "top rows as placed" [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]

# Routing layers
set place_script [file join $::env(CHECK_FLOW) 5_place.tcl]
set handle [open $place_script]
set text [read $handle]
close $handle
set layers [expr {[regexp {set_routing_layers -signal (\S+)} $text -> found] ? $found : "none"}]
set handle [open $::env(CHECK_LIMITS)]
set limits [read $handle]
close $handle
regexp {top_layer = "(\w+)"} $limits -> top_layer
check "routing layers" [expr {$layers eq "Metal1-$top_layer"}] "flow $layers, limit top layer $top_layer"

puts "$failures checks failed"
if {$failures} { exit 1 }
