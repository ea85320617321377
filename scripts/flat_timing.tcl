# Flat timing of the chip and its partitions

set started [clock milliseconds]
set flat_corner $::env(FLAT_CORNER)
set modes {func bist shift}
set faults {}

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print progress, or a fault that fails the run at its end
proc note {text} {
  puts "flat $::flat_corner: $text"
}

proc fault {text} {
  puts "FAIL: flat $::flat_corner: $text"
  lappend ::faults $text
}

# Stop at once on a fault that leaves nothing to time
proc stop {text} {
  fault $text
  puts "FAIL: flat $::flat_corner: stopped after [llength $::faults] faults"
  exit 1
}

# Give the time since the start
proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Fail on every warning or error that a read printed, but those allowed
proc check_read {what text {allowed {^$}}} {
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\n]*$} $text] {
    if {![regexp $allowed $line]} {
      fault "$what: [string trim $line]"
    }
  }
}

# Check the inputs
set chip_dir [setting FLAT_CHIP build/chip]
set part_dir [setting FLAT_PART build/part]
set sdc_dir [setting FLAT_SDC sdc]
set pending_file [setting FLAT_PENDING signoff/pending]
set extraction [setting FLAT_EXTRACTION flow]
set signoff_dir [setting FLAT_SIGNOFF build/signoff]
set signoff_chip [setting FLAT_SIGNOFF_CHIP ecd_chip]
set out [setting FLAT_OUT build/flat_timing]/$flat_corner
file mkdir $out

if {$flat_corner ni {slow typ fast}} {
  stop "FLAT_CORNER is '$flat_corner', not slow, typ or fast"
}

# Pick the extraction: the layout flow's, scaled to the corner, or the one
# that the sign-off command wrote for each corner
set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
switch -- $extraction {
  flow {
    set chip_spef_source $chip_dir/6_final.spef
    set part_spef_source $part_dir/6_final.spef
  }
  signoff {
    set corner_file [dict get $corner_files $flat_corner].spef
    set chip_spef_source $signoff_dir/$signoff_chip/parasitics/$corner_file
    set part_spef_source $signoff_dir/ecd_part/parasitics/$corner_file
  }
  default {
    stop "FLAT_EXTRACTION is '$extraction', not flow or signoff"
  }
}
set inputs [list $chip_dir/6_final.v $chip_spef_source $part_dir/6_final.v $part_spef_source $pending_file]
foreach mode $modes {
  lappend inputs $sdc_dir/ecd_chip_$mode.sdc
}
foreach input $inputs {
  if {![file readable $input]} {
    stop "cannot read $input"
  }
}
note "chip from $chip_dir, partition from $part_dir, constraints from $sdc_dir, $extraction extraction"

# Read the kit's cells and SRAMs, then the pads, at this corner
set kit_corner $flat_corner
source flow/common/kit.tcl
source flow/common/part_route.tcl
set pad_corner_names {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
read_lef $kit_platform/lef/sg13g2_io.lef
read_liberty $kit_platform/lib/sg13g2_io_[dict get $pad_corner_names $flat_corner].lib
note "read [llength [get_libs *]] Liberty libraries ([elapsed])"

# Link the chip with the partition netlist under each copy
# The pad ring's corner and filler cells have no timing view.
set physical_only {ORD-2011\] LEF master sg13g2_(Corner|Filler\d+) has no liberty cell}
foreach command [list [list read_verilog $part_dir/6_final.v] [list read_verilog $chip_dir/6_final.v] {link_design -hier ecd_chip}] {
  if {[catch {tee -variable link_text $command} message]} {
    stop "cannot $command: $message"
  }
  check_read [lindex $command 0] $link_text $physical_only
}

# Find the partition copies and sort the registers by level
set copies {}
foreach cell [get_cells *] {
  if {[string match ecd_part* [get_property $cell ref_name]]} {
    lappend copies [get_full_name $cell]
  }
}
if {[llength $copies] == 0} {
  stop "no instance of ecd_part in $chip_dir/6_final.v"
}
set registers [all_registers -cells]
foreach copy $copies {
  set copy_registers($copy) {}
}
set top_registers {}
foreach register $registers {
  set name [get_full_name $register]
  set owner ""
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} {
      set owner $copy
      break
    }
  }
  if {$owner eq ""} {
    lappend top_registers $register
  } else {
    lappend copy_registers($owner) $register
  }
}
foreach copy $copies {
  if {[llength $copy_registers($copy)] == 0} {
    fault "$copy holds no register, so ecd_part was not linked from $part_dir/6_final.v"
  }
}
note "linked [llength [get_cells -hierarchical *]] instances, [llength $registers] registers, copies [join $copies {, }] ([elapsed])"

# Make a scene of each mode
# The first set_mode takes over the default mode, so every mode is named
# before any scene is defined.
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries
}

# Scale each level's extraction to this corner
# The kit's extraction rules are nominal, so the capacitance is scaled by
# the spread that both levels' flows take.
proc scaled_spef {spef scale target} {
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    stop "$spef does not count capacitance in 1 PF"
  }
  set handle [open $target w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $handle
  return $target
}
# The sign-off command's files are written for their corner already.
if {$extraction eq "flow"} {
  set scale [dict get $part_capacitance_scale $flat_corner]
  set chip_spef [scaled_spef $chip_spef_source $scale $out/ecd_chip.spef]
  set part_spef [scaled_spef $part_spef_source $scale $out/ecd_part.spef]
} else {
  set scale "as written"
  set chip_spef $chip_spef_source
  set part_spef $part_spef_source
}

# Read the chip's parasitics
if {[catch {tee -variable spef_text [list read_spef $chip_spef]} message]} {
  stop "cannot read $chip_spef_source: $message"
}
check_read "chip SPEF" $spef_text

# Read the partition's parasitics once for each copy
# A partition net that leaves by a port joins the top's net on that port, and
# where both levels' repair gave the two the same name (net738 on release
# 1.2), the timer sums their entries into one net, as it should. Where the
# sign-off extraction puts a capacitor between two nodes of a port's net
# (part_id[0], tied at the top), the timer counts it at both. Those two
# warnings are taken only for the nets on the copy's pins.
proc quoted {name} {
  regsub -all {[][\\.$^*+?(){}|]} $name {\\&}
}
foreach copy $copies {
  if {[catch {tee -variable spef_text [list read_spef -path $copy $part_spef]} message]} {
    stop "cannot read $part_spef_source into $copy: $message"
  }
  set boundary {}
  set ports {}
  foreach pin [get_pins -quiet $copy/*] {
    lappend ports [quoted [lindex [split [get_full_name $pin] /] end]]
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend boundary [quoted [get_full_name $net]]
    }
  }
  set allowed {^$}
  if {[llength $boundary]} {
    set allowed "STA-3280\\].*several entries for ([join $boundary |]) are summed|STA-3493\\].*two nodes of net ([join $ports |]) and counts at both"
  }
  check_read "partition SPEF in $copy" $spef_text $allowed
}
note "read $extraction parasitics, capacitance scale $scale ([elapsed])"

# Check that every driver with a load has its parasitics
# Tie cells on nets without a load have no wire in the extraction, so a
# driver is missing only while its net has a load.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot parse report_parasitic_annotation"
}
set section ""
set pad_nets 0
set missing {}
set partial_pins {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
    continue
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  if {$section eq "partial"} {
    lappend partial_pins $name
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  set port [get_ports -quiet $pattern]

  # Leave out the net between a port and the pad pin that it abuts, since
  # the sign-off extraction writes no wire for it
  set object [expr {$pin ne "" ? $pin : $port}]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} {
      set net_pins [lmap net_pin [get_pins -quiet -of_objects $net] {get_full_name $net_pin}]
      set pad_pins [lsearch -all -inline -glob $net_pins */pad]
      if {[llength $net_pins] > 0 && [llength $pad_pins] == [llength $net_pins]
          && [llength [get_ports -quiet -of_objects $net]] > 0} {
        incr pad_nets
        continue
      }
    }
  }
  if {$pin eq ""} {
    lappend missing "$name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fault "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
}
if {[llength $partial_pins]} {
  fault "[llength $partial_pins] drivers have partial parasitics, such as [lindex $partial_pins 0]"
}
note "parasitics on every loaded driver but [llength $missing], $pad_nets drivers of a net from a port to its pad and [expr {$unannotated - [llength $missing] - $pad_nets}] drivers without a load left out"

# Read each mode's constraints with propagated clocks
foreach mode $modes {
  set_mode $mode
  set sdc $sdc_dir/ecd_chip_$mode.sdc
  if {[catch {tee -variable sdc_text [list read_sdc $sdc]} message]} {
    stop "cannot read $sdc: $message"
  }
  set handle [open $out/$mode.sdc.rpt w]
  puts -nonewline $handle $sdc_text
  close $handle
  check_read "$mode constraints" $sdc_text
  set_propagated_clock [all_clocks]
}
note "read constraints of [join $modes {, }] ([elapsed])"

# Read the pending rows of the project's own keys
set pending {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0 || [string first ":" [lindex $words 0]] >= 0} continue
  set figure [lindex $words 1]
  dict set pending [lindex $words 0] [expr {[string is double -strict $figure] ? $figure : ""}]
}
close $handle
set pending_figure none
set pending_text "no row"
if {[dict exists $pending flat_timing]} {
  set pending_figure [dict get $pending flat_timing]
  set pending_text [expr {$pending_figure eq "" ? "a row without a figure" : "$pending_figure ns"}]
}

# Find the worst path of a query, as slack, start and end
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc slack_text {worst} {
  if {$worst eq ""} {
    return "no path"
  }
  format "%+.3f" [lindex $worst 0]
}

proc path_text {worst} {
  expr {$worst eq "" ? "-" : "[lindex $worst 1] -> [lindex $worst 2]"}
}

# Hold setup at the slow corner and hold at every corner to the slack that
# the chip keeps
set setup_margin [expr {$flat_corner eq "slow" ? [setting FLAT_SETUP_MARGIN 0.1] : 0.0}]
set hold_margin [setting FLAT_HOLD_MARGIN 0.0]
note [format "setup margin %.3f ns, hold margin %.3f ns" $setup_margin $hold_margin]

# Time each mode for setup and hold
set rows {}
set crossings {}
set all_part_registers [concat {*}[lmap copy $copies {set copy_registers($copy)}]]
foreach mode $modes {
  set_mode $mode
  foreach {check min_max} {setup max hold min} {
    set worst [worst_path -path_delay $min_max -scene $mode]
    if {$worst eq ""} {
      fault "$mode $check: no path is timed"
      continue
    }
    lassign $worst slack from to

    # Count the failing endpoints
    set failing {}
    foreach path [find_timing_paths -path_delay $min_max -scene $mode -slack_max 0.0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path slack] < 0.0} {
        lappend failing [get_full_name [get_property $path endpoint]]
      }
    }
    set failing [lsort -unique $failing]
    set total [total_negative_slack -$min_max -scene $mode]
    lappend rows [list $mode $check $slack $total [llength $failing] $from $to]
    note [format "%-5s %-5s WNS %+.3f ns TNS %.3f ns, %d failing, from %s to %s" \
      $mode $check $slack $total [llength $failing] $from $to]

    # Hold setup to its margin
    if {$check eq "setup" && $slack >= 0.0 && $slack < $setup_margin} {
      fault "$mode setup slack [format %+.3f $slack] ns is under the margin of [format %.3f $setup_margin] ns, at $to"
      report_checks -path_delay max -scene $mode -slack_max $setup_margin -group_path_count 5 \
        -fields {slew cap input_pins fanout} -digits 3
    }

    if {$check eq "hold" && $slack >= 0.0 && $slack < $hold_margin} {
      fault "$mode hold slack [format %+.3f $slack] ns is under the margin of [format %.3f $hold_margin] ns, at $to"
      report_checks -path_delay min -scene $mode -slack_max $hold_margin -group_path_count 5 \
        -fields {slew cap input_pins fanout} -digits 3
    }

    # Hold a negative slack to the pending row, or print its paths
    if {$slack < 0.0} {
      if {$pending_figure ne "none" && $pending_figure ne "" && $slack >= $pending_figure} {
        note "$mode $check slack [format %+.3f $slack] ns is held by pending flat_timing at $pending_figure ns"
      } else {
        fault "$mode $check slack [format %+.3f $slack] ns at [llength $failing] endpoints, such as $to (pending flat_timing: $pending_text)"
        report_checks -path_delay $min_max -scene $mode -slack_max 0.0 -group_path_count 5 \
          -fields {slew cap input_pins fanout} -digits 3
      }
    }

    # Find the worst paths across each partition edge and inside it
    foreach copy $copies {
      set into [worst_path -path_delay $min_max -scene $mode -from $top_registers -to $copy_registers($copy)]
      set inside [worst_path -path_delay $min_max -scene $mode -from $copy_registers($copy) -to $copy_registers($copy)]
      set back [worst_path -path_delay $min_max -scene $mode -from $copy_registers($copy) -to $top_registers]
      lappend crossings [list $mode $check $copy $into $inside $back]
      note [format "%-5s %-5s %s: top into partition %s, inside %s, partition to top %s" \
        $mode $check $copy [slack_text $into] [slack_text $inside] [slack_text $back]]
    }
  }

  # Write the path reports
  report_checks -path_delay max -scene $mode -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $out/$mode.setup.rpt
  report_checks -path_delay min -scene $mode -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $out/$mode.hold.rpt
  foreach {direction from to} [list into $top_registers $all_part_registers back $all_part_registers $top_registers] {
    report_checks -path_delay min_max -scene $mode -from $from -to $to -group_path_count 5 -digits 3 > $out/$mode.boundary_$direction.rpt
  }

  # Trace each endpoint that check_setup finds unconstrained
  # An asynchronous input that only set_max_delay bounds, and a forwarded
  # clock's port, count as unconstrained there, so each one is traced again
  # for a path that stays unconstrained.
  tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints}
  set handle [open $out/$mode.constraints.rpt w]
  puts -nonewline $handle $setup_text
  set listed 0
  set bounded 0
  set open_items {}
  foreach line [split $setup_text "\n"] {
    if {[regexp {unconstrained endpoints?} $line]} {
      set listed 1
      continue
    } elseif {![string match "  *" $line]} {
      set listed 0
      continue
    }
    if {!$listed} continue
    set name [string trim $line]
    set pattern [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $pattern]
    if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
      incr bounded
      continue
    }
    set object [expr {$port ne "" ? $port : [get_pins -quiet $pattern]}]
    if {$object eq ""} {
      lappend open_items "$name (not found to trace)"
      continue
    }
    tee -variable traced -quiet [list report_checks -to $object -unconstrained -path_delay max -scene $mode -format end]
    if {[regexp {group unconstrained} $traced] || ![regexp {\((MET|VIOLATED)\)} $traced]} {
      lappend open_items $name
    } else {
      incr bounded
    }
  }
  puts $handle "bounded by exceptions or forwarded clocks: $bounded"
  puts $handle "left unconstrained: [llength $open_items]"
  foreach item $open_items {
    puts $handle "  $item"
  }
  close $handle
  if {[llength $open_items]} {
    fault "$mode: [llength $open_items] unconstrained endpoints, such as [lindex $open_items 0]"
  }
  note "$mode: [llength $open_items] endpoints unconstrained, $bounded bounded by exceptions or forwarded clocks ([elapsed])"
}

# Measure insertion delay and skew of core_clk at the register clock pins
# all_registers names every clock pin whatever its clock, so each pin's
# core_clk arrival is read from its own report. Arrivals are those of the
# rising edge in the functional mode, the early one for the shortest
# insertion and the late one for the longest. Skew is the spread of the
# late arrivals, so it leaves out the derate between early and late.
set_mode func
set clock_groups [dict create all {} top {}]
foreach copy $copies {
  dict set clock_groups $copy {}
}
foreach pin [all_registers -clock_pins] {
  tee -variable arrival_text -quiet [list report_arrival -scene func -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival_text -> early late]} continue
  set name [get_full_name $pin]
  set group top
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} {
      set group $copy
      break
    }
  }
  dict lappend clock_groups $group [list $early $late $name]
  dict lappend clock_groups all [list $early $late $name]
}

# Sum up each group of clock pins
set clock_rows {}
dict for {group arrivals} $clock_groups {
  if {[llength $arrivals] == 0} {
    fault "core_clk reaches no register in $group"
    continue
  }
  set by_early [lsort -real -index 0 $arrivals]
  set by_late [lsort -real -index 1 $arrivals]
  set first [lindex $by_early 0]
  set last [lindex $by_late end]
  set skew [expr {[lindex $last 1] - [lindex $by_late 0 1]}]
  lappend clock_rows [list $group [llength $arrivals] [lindex $first 0] [lindex $last 1] $skew [lindex $first 2] [lindex $last 2]]
  note [format "core_clk %-15s %5d pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $group [llength $arrivals] [lindex $first 0] [lindex $last 1] $skew]
}
tee -file $out/clock.rpt -quiet {report_clock_latency -clock core_clk -digits 3}
tee -file $out/clock.rpt -append -quiet {report_clock_skew -clock core_clk -digits 3}

# Write the summary of this corner
set handle [open $out/summary.rpt w]
puts $handle "corner $flat_corner, $extraction extraction, capacitance scale $scale, pending flat_timing: $pending_text"
puts $handle ""
puts $handle [format "%-6s %-6s %9s %10s %8s  %s" mode check "WNS (ns)" "TNS (ns)" failing "worst path"]
foreach row $rows {
  lassign $row mode check slack total count from to
  puts $handle [format "%-6s %-6s %+9.3f %10.3f %8d  %s -> %s" $mode $check $slack $total $count $from $to]
}
puts $handle ""
puts $handle [format "%-6s %-6s %-16s %10s %10s %10s  %s" mode check copy "into (ns)" "inside" "back" "worst path into / inside / back"]
foreach row $crossings {
  lassign $row mode check copy into inside back
  puts $handle [format "%-6s %-6s %-16s %10s %10s %10s  %s / %s / %s" $mode $check $copy \
    [slack_text $into] [slack_text $inside] [slack_text $back] [path_text $into] [path_text $inside] [path_text $back]]
}
puts $handle ""
puts $handle [format "%-16s %6s %14s %14s %10s  %s" "core_clk pins" count "earliest (ns)" "latest (ns)" "skew (ns)" "earliest / latest pin"]
foreach row $clock_rows {
  lassign $row group count early late skew early_pin late_pin
  puts $handle [format "%-16s %6d %14.3f %14.3f %10.3f  %s / %s" $group $count $early $late $skew $early_pin $late_pin]
}
close $handle
note "wrote $out/summary.rpt and the path reports beside it"

# Note a pending row that no longer holds anything
set slacks [lmap row $rows {lindex $row 2}]
set worst_overall [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
if {$pending_figure ne "none" && $worst_overall ne "" && $worst_overall >= 0.0} {
  note "every slack is met, so the pending row flat_timing can go"
}

# Pass or fail
if {[llength $faults]} {
  puts "FAIL: flat $flat_corner: [llength $faults] faults ([elapsed])"
  exit 1
}
puts "pass: flat $flat_corner: worst slack [format %+.3f $worst_overall] ns, every endpoint constrained ([elapsed])"
