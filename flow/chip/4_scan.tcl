# Scan flop swap and chain stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
set block [ord::get_db_block]
set die 2800.0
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
# the function stays as it was.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [pad_input_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_df(rbpq?)_(\d)$} $name -> kind drive]} continue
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
    set scan [odb::dbInst_create $block [$db findMaster "sg13g2_sdf${kind}_$drive"] $inst_name]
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

# Stitch the top's segments by location
# The flops are taken in a serpentine from the north end of the spine to the south
# end and cut into eight equal segments, so chain k, whose partition k/2 lies in
# the north pair for k < 4, takes the segment nearest it. Segment k starts at the
# pad of adc(k/2)_data[k%2] and ends at the scan gate in front of scan_in[k%2]
# of partition k/2.
proc stitch_scan_chains {partitions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {20 * 3.78 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set stripe [expr {int(($::die * $dbu - $y) / $band)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend flops [list $stripe $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set first 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set last [expr {($chain + 1) * $total / 8 - 1}]
    set part [dict get $partitions [expr {$chain / 2}]]
    set bit [expr {$chain % 2}]
    set previous [pad_input_net "adc[expr {$chain / 2}]_data\[$bit\]"]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 3]
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      }
      set previous [$output getNet]
    }
    set gate [scan_gate $part $bit]
    set gate_in [$gate findITerm B]
    $gate_in disconnect
    $gate_in connect $previous
    puts "scan: chain $chain has [expr {$last - $first + 1}] top flops into [$gate getName] and [$part getName]/scan_in\[$bit\]"
    set first [expr {$last + 1}]
  }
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

save_stage 4_scan
