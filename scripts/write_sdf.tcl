# Routed delays of one level as SDF

set started [clock milliseconds]
set kit_corner $::env(SDF_CORNER)
set level $::env(SDF_LEVEL)
set build $::env(BUILD_DIR)
set sdc $::env(SDC_FILE)
set sdf $::env(SDF_FILE)

proc note {text} {
  puts "sdf $::level $::kit_corner: $text ([format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s)"
}

proc stop {text} {
  puts "FAIL: sdf $::level $::kit_corner: $text"
  exit 1
}

if {$kit_corner ni {slow fast}} {
  stop "SDF_CORNER is '$kit_corner', not slow or fast"
}
if {$level ni {part chip}} {
  stop "SDF_LEVEL is '$level', not part or chip"
}
foreach input [list $build/6_final.odb $build/6_final.spef $sdc] {
  if {![file readable $input]} {
    stop "cannot read $input"
  }
}

# Read the kit's views of this corner
source flow/common/kit.tcl
source flow/common/part_route.tcl

# Add the pads and the partition's own view at the top
if {$level eq "chip"} {
  set part_build $::env(PART_BUILD)
  set pad_corner_names {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
  read_lef $kit_platform/lef/sg13g2_io.lef
  read_lef $part_build/ecd_part.lef
  read_liberty $kit_platform/lib/sg13g2_io_[dict get $pad_corner_names $kit_corner].lib
  read_liberty $part_build/ecd_part_$kit_corner.lib
}

read_db $build/6_final.odb
note "read $build/6_final.odb, [llength [get_cells *]] instances"

# Scale the extraction to the corner, as the flow does
set scratch [file dirname $sdf]
file mkdir $scratch
part_read_spef $build/6_final.spef [list $kit_corner] $scratch
file delete $scratch/6_final.$kit_corner.spef
tee -variable annotation -quiet {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "cannot parse report_parasitic_annotation"
}
note "read $build/6_final.spef at capacitance scale [dict get $part_capacitance_scale $kit_corner], $unannotated drivers without parasitics"

# Time the shift mode on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the delays
write_sdf -digits 4 $sdf
if {![file exists $sdf] || [file size $sdf] == 0} {
  stop "write_sdf left no $sdf"
}

# Drop the partitions' own cells from the top's file
# The partition netlist stands under each copy with its own SDF, so the
# view's arcs at the copy's pins would count its logic twice.
if {$level eq "chip"} {
  set in [open $sdf]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set cell {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
      set cell [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend kept $line
      continue
    }
    lappend cell $line
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    if {$depth == 0} {
      if {[regexp {\(CELLTYPE\s+"ecd_part"\)} [join $cell "\n"]]} {
        incr dropped
      } else {
        lappend kept {*}$cell
      }
    }
  }
  if {$depth != 0} {
    stop "$sdf ends inside a CELL entry"
  }
  if {$dropped == 0} {
    stop "$sdf holds no ecd_part cell, so the partitions were not linked to their view"
  }
  set out [open $sdf w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  note "dropped the $dropped ecd_part cells"
}
note "wrote $sdf, [file size $sdf] bytes"
