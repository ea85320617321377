# Chip power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps
# TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side,
# so the ring pair and each strap pair are spaced 5 um and 10 um. TopMetal1 straps
# come every 50 um, so that each rail of the narrow spine is crossed.
# The ring is set from the pad cells and lies over the core's outer 30 um.
# Its TopMetal2 sides cross the strips' rows and meet only TopMetal1, so they
# put no via down to the cells. Its TopMetal1 sides cross the partitions,
# whose own TopMetal1 straps start clear of them: a strap under the ring
# would cut it there and leave the side pads unjoined.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -pad_offsets 10.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 10.0 -pitch 90.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins, joined from the top's TopMetal2.
define_pdn_grid -name partitions -macro -cells ecd_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Weight SRAM
# R90 turns its Metal4 supply pins east-west: VDDARRAY! in its west 18.9 um,
# VDD! in its east 38.8 um and VSS! across the whole width. Its own TopMetal1
# straps, one VDD and VSS pair over each of the two halves, cross every pin and
# take the place of the core straps over it. They join the core grid at the
# TopMetal2 straps that pass over the SRAM.
define_pdn_grid -name weights -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid weights -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 32.0 -offset 4.0 \
  -starts_with POWER
add_pdn_connect -grid weights -layers {Metal4 TopMetal1}
add_pdn_connect -grid weights -layers {TopMetal1 TopMetal2}

pdngen

# Check that every supply shape reaches the grid
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $results/3_pdn.grid.$net.rpt} message]} {
    puts "pdn: $net grid fault: $message"
    incr faults
  } else {
    puts "pdn: $net grid connected"
  }
}
if {$faults > 0} {
  error "pdn: $faults supply nets are not fully connected, see 3_pdn.grid.*.rpt"
}

save_stage 3_pdn
