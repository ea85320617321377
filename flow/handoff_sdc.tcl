# Hand-off constraints of one level and mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set project_sdc $::env(HANDOFF_PROJECT_SDC)
set out $::env(HANDOFF_SDC_OUT)
set phase [expr {[info exists ::env(HANDOFF_PHASE)] ? $::env(HANDOFF_PHASE) : "write"}]

# The partition's constraints pick the register that their port budgets
# count from over every corner loaded, so the partition reads all three. The
# chip's constraints pick nothing by corner, and the open timer crashes on
# the chip with the flow platform's views of three corners loaded.
set corners [expr {$level eq "ecd_part" ? {slow typ fast} : {slow}}]

proc stop {text} {
  puts "FAIL: handoff sdc $::level $::mode: $text"
  exit 1
}

# Run a command and fail on any warning it prints, but those allowed
proc quiet {what command {allowed {^$}}} {
  if {[catch {with_output_to_variable text $command} message]} {
    stop "$what: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp $allowed $line]} {
      stop "$what: $line"
    }
  }
}

# Read the views of every corner
foreach corner $corners {
  set libs($corner) $::env(HANDOFF_LIBS_$corner)
  foreach lib $libs($corner) {
    quiet "read $lib" [list read_liberty $lib]
  }
}
quiet "read the netlist" [list read_verilog $handoff/$level.v]

# The pad ring's corner and filler cells have no timing view.
quiet "link $level" [list link_design $level] {module sg13g2_(Corner|Filler\d+) not found}
foreach corner $corners {
  define_scene $corner -liberty $libs($corner)
}
foreach corner $corners {
  quiet "read ${level}_$corner.spef" [list read_spef -corner $corner $handoff/${level}_$corner.spef]
}
puts "handoff sdc: read $level with [llength $corners] corners"

# Count what each constraint command applies, as objects times sides
set counted {
  create_clock create_generated_clock set_clock_uncertainty set_case_analysis
  set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay
  set_load set_driving_cell set_input_transition set_timing_derate set_max_fanout
}
proc tally {call operation} {
  set command [namespace tail [lindex $call 0]]
  set words [lrange $call 1 end]
  set objects [llength [lindex $words end]]
  set sides [expr {("-min" in $words || "-max" in $words) ? 1 : 2}]
  switch $command {
    create_clock - create_generated_clock - set_max_fanout {
      set size 1
    }
    set_case_analysis {
      set size $objects
    }
    set_clock_uncertainty {
      set size [expr {$objects * (("-setup" in $words || "-hold" in $words) ? 1 : 2)}]
    }
    set_timing_derate {
      set kinds [llength [lsearch -all -regexp $words {^-(cell_delay|net_delay|cell_check)$}]]
      set size [expr {($kinds ? $kinds : 2) * (("-early" in $words || "-late" in $words) ? 1 : 2)}]
    }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      set size 1
      set sides [expr {$command in {set_max_delay set_min_delay} || "-setup" in $words || "-hold" in $words ? 1 : 2}]
      for {set index 0} {$index < [llength $words]} {incr index} {
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $words $index]]} {
          incr index
          set size [expr {$size * max(1, [llength [lindex $words $index]])}]
        }
      }
      set size [expr {$size * $sides}]
    }
    default {
      set size [expr {$objects * $sides}]
    }
  }
  dict incr ::counts($::reading) $command $size
}
foreach command $counted {
  trace add execution ::sta::$command enter tally
}

# Read the written file in a session of its own and compare the counts
# A second mode in the writer's session stops the open timer with a crash
# on the chip.
if {$phase eq "readback"} {
  set handle [open $out.counts]
  set counts(project) [read $handle]
  close $handle
  set reading handoff
  set counts(handoff) {}
  set ::clock_tree_built 1
  quiet "read back $out" [list read_sdc $out]
  set lost 0
  puts [format "handoff sdc: %-24s %8s %8s" constraint project handoff]
  foreach command $counted {
    set before [expr {[dict exists $counts(project) $command] ? [dict get $counts(project) $command] : 0}]
    set after [expr {[dict exists $counts(handoff) $command] ? [dict get $counts(handoff) $command] : 0}]
    if {$before == 0 && $after == 0} continue
    puts [format "handoff sdc: %-24s %8d %8d%s" $command $before $after [expr {$before == $after ? "" : "  differs"}]]
    if {$before != $after} {
      incr lost
    }
  }
  if {$lost} {
    stop "$lost kinds of constraint differ between $project_sdc and $out"
  }
  file delete $out.counts
  puts "handoff sdc: read back $out with every count equal"
  exit 0
}

# Read the project's constraints as the layout flow does after the clock tree
# The partition's port budgets then name the register nearest the mean clock
# arrival over all three corners, which is the arrival they count from.
set reading project
set counts(project) {}
set ::clock_tree_built 1
quiet "read $project_sdc" [list read_sdc $project_sdc]
set_propagated_clock [all_clocks]

# Write them out as the timer holds them
set raw $out.raw
write_sdc -no_timestamp -digits 4 $raw

# Join continued lines into commands
set handle [open $raw]
set commands {}
set command ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  append command $line "\n"
  if {[string index $line end] ne "\\"} {
    lappend commands [string trimright $command "\n"]
    set command ""
  }
}
close $handle
if {$command ne ""} {
  stop "$raw ends in a continued line"
}

# Group the ports by name pattern, in the order of the pin groups
set port_groups [dict get {
  ecd_part {
    Samples {smp_* pwm_phase* period_* ref_*}
    Control {part_id* rst_n core_clk test_mode scan_en scan_in* scan_out*}
    Configuration {cfg_*}
    BIST {bist_*}
    Results {res_*}
  }
  ecd_chip {
    {ADC port 0} {adc0_*}
    {ADC port 1} {adc1_*}
    {ADC port 2} {adc2_*}
    {ADC port 3} {adc3_*}
    {Output bus} {out_*}
    SPI {spi_*}
    Control {core_clk rst_n pwm_sync test_mode scan_en}
  }
} $level]

# Name where each clock's port budget comes from
set budget_sources [dict get {
  ecd_part {
    core_clk {the partition's budget from the top}
  }
  ecd_chip {
    adc*_clk {the ADC interface budget}
    out_clk {the receiver's budget on the output bus}
    spi_sclk {the SPI interface budget in mode 0}
    core_clk {the tester budget of scan shift}
  }
} $level]

# Find the group of a port, and the source of a clock's budget
proc group_of {port} {
  dict for {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  stop "port $port is in no group"
}

proc source_of {clock} {
  dict for {pattern text} $::budget_sources {
    if {[string match $pattern $clock]} {
      return $text
    }
  }
  stop "no budget source for clock $clock"
}

# Sort the commands into sections, and the port delays into groups
set sections {clocks {} cases {} exceptions {} board {} rules {} other {}}
set delays {}
foreach command $commands {
  regexp {^[a-z_]+} $command name
  switch -- $name {
    current_design continue
    create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock {
      dict lappend sections clocks $command
    }
    set_case_analysis {
      dict lappend sections cases $command
    }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      dict lappend sections exceptions $command
    }
    set_load - set_driving_cell - set_input_transition - set_timing_derate {
      dict lappend sections board $command
    }
    set_max_fanout - set_max_transition - set_max_capacitance {
      dict lappend sections rules $command
    }
    set_input_delay - set_output_delay {
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]} $command -> direction value clock]
          || ![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
        stop "cannot read the port delay '$command'"
      }
      set side [expr {[regexp { -min } $command] ? "min" : [regexp { -max } $command] ? "max" : "both"}]
      set reference [regexp { -reference_pin } $command]
      set key [list [group_of $port] $direction $clock $reference]
      dict lappend delays $key [list $side $value $command]
    }
    default {
      dict lappend sections other $command
    }
  }
}
if {[llength [dict get $sections other]]} {
  stop "write_sdc gave commands of no section: [lindex [dict get $sections other] 0]"
}

# Name the budget of a group of delays
proc budget_text {entries} {
  foreach side {max min} {
    set values($side) {}
  }
  foreach entry $entries {
    lassign $entry side value
    foreach one [expr {$side eq "both" ? {max min} : $side}] {
      lappend values($one) [format %g $value]
    }
  }
  set parts {}
  foreach side {max min} {
    set values($side) [lsort -real -unique $values($side)]
    if {[llength $values($side)]} {
      lappend parts "[join $values($side) { or }] ns $side"
    }
  }
  return [list [join $parts " and "] $values(max)]
}

# Write the constraints by clock and interface
set handle [open $project_sdc]
set title [lindex [split [read $handle] "\n"] 0]
close $handle
if {![string match "# *" $title]} {
  stop "$project_sdc does not begin with a title"
}
set text "$title\n\ncurrent_design $level\n"
append text "\n# Clocks\n[join [dict get $sections clocks] \n]\n"
if {[llength [dict get $sections cases]]} {
  append text "\n# Case analysis\n[join [dict get $sections cases] \n]\n"
}
set periods {}
foreach command [dict get $sections clocks] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $command -> clock period]} {
    dict set periods $clock $period
  }
}
set written_delays 0
dict for {group patterns} $port_groups {
  foreach direction {input output} {
    dict for {key entries} $delays {
      lassign $key delay_group delay_direction clock reference
      if {$delay_group ne $group || $delay_direction ne $direction} continue
      lassign [budget_text $entries] budget largest
      if {$reference} {
        append budget " from $clock at its mean-arrival register"
      } else {
        append budget " on $clock"
      }
      if {[dict exists $periods $clock] && [llength $largest] == 1} {
        set period [dict get $periods $clock]
        set share [expr {$largest / $period}]
        set part [expr {abs($share - 0.5) < 1e-6 ? "half" : "[format %g [expr {100 * $share}]]% of"}]
        append budget ", $part the [format %g $period] ns period"
      }
      append text "\n# $group, $direction delay $budget ([source_of $clock])\n"
      foreach entry $entries {
        append text [lindex $entry 2] "\n"
        incr written_delays
      }
    }
  }
}
if {[llength [dict get $sections exceptions]]} {
  append text "\n# Exceptions\n[join [dict get $sections exceptions] \n]\n"
}
append text "\n# Loads, drivers and derates\n[join [dict get $sections board] \n]\n"
if {[llength [dict get $sections rules]]} {
  append text "\n# Design rules\n[join [dict get $sections rules] \n]\n"
}
set delay_count [llength [concat {*}[dict values $delays]]]
if {$written_delays != $delay_count} {
  stop "wrote $written_delays of $delay_count port delays"
}

# Allow plain constraint commands only
# Names in braces are taken out first, since pin names hold brackets and $.
set allowed_words {
  current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_case_analysis set_input_delay set_output_delay set_false_path set_multicycle_path
  set_max_delay set_min_delay set_load set_driving_cell set_input_transition set_timing_derate
  set_max_fanout set_max_transition set_max_capacitance
  get_ports get_pins get_clocks get_cells get_nets list
}
set bare [regsub -all {\{[^\{\}]*\}} $text {{}}]
foreach line [split [regsub -all {\\\n} $bare " "] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [concat [lindex [split [string trim $line]] 0] [regexp -all -inline {\[\w+} $line]]
  foreach word $words {
    if {[string trimleft $word {[}] ni $allowed_words} {
      stop "the constraints would call $word: $line"
    }
  }
  if {[regexp {\$|/} $line]} {
    stop "the constraints would read a variable or a path: $line"
  }
}

# Write the file
set handle [open $out w]
puts -nonewline $handle $text
close $handle
file delete $raw

# Keep the counts for the session that reads the file back
set handle [open $out.counts w]
puts -nonewline $handle $counts(project)
close $handle
puts "handoff sdc: wrote $out, [llength $commands] commands, [dict size $delays] port groups"
