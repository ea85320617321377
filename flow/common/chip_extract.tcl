# Chip extraction

set chip_rcx_rules $platform/IHP_rcx_patterns.rules

# Sign-off scales its extraction by 1.12 at the slow corner and 0.88 at the
# fast one. The router's extraction reads about 2% more capacitance than
# sign-off's on the same routes (1.3% on nets over 20 fF, 3.0% over all nets
# of release 1.1.1), so its scales are sign-off's over 1.018.
set chip_capacitance_scale {slow 1.10 typ 0.98 fast 0.865}

# Take each cut layer's resistance from a technology LEF
proc chip_lef_cut_resistance {lef} {
  set handle [open $lef]
  set values [dict create]
  set layer ""
  set cut 0
  foreach line [split [read $handle] "\n"] {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $handle
  foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $values $name]} {
      error "chip_lef_cut_resistance: $lef gives no resistance for $name"
    }
  }
  return $values
}

# The platform's wire values (setRC.tcl) give each via a tenth of the
# technology LEF's resistance, and the router's extraction takes a via's
# resistance from the database, not from the rules file. The LEF's values
# are therefore set for each extraction, as sign-off extracts with them, and
# the estimates keep the platform's.
set chip_via_resistance [chip_lef_cut_resistance $platform/lef/sg13g2_tech.lef]

# Extract the routed wires into a SPEF file with the LEF's via resistance
proc chip_extract {spef} {
  global chip_rcx_rules chip_via_resistance
  set tech [ord::get_db_tech]
  set estimates {}
  dict for {name ohms} $chip_via_resistance {
    set layer [$tech findLayer $name]
    lappend estimates $layer [$layer getResistance]
    $layer setResistance $ohms
  }

  # Leave the bond pads out
  # A bond pad's pin joins its port to the pad cell's pin, and with it the
  # extractor counted the pad cell's pin shapes as 1.55 pF of wire on every
  # pad net. The final layout, which sign-off reads, has no bond pads.
  set bond_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend bond_pins $iterm $net
        $iterm disconnect
      }
    }
  }
  extract_parasitics -ext_model_file $chip_rcx_rules
  write_spef $spef
  foreach {iterm net} $bond_pins {
    $iterm connect $net
  }
  foreach {layer ohms} $estimates {
    $layer setResistance $ohms
  }
}
