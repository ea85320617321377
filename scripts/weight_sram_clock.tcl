# Weight SRAM clock and paths

source flow/chip/setup.tcl
source flow/common/chip_route.tcl

# Time one mode at one corner, as sign-off does
set corner $::env(WEIGHT_CORNER)
set mode $::env(WEIGHT_MODE)
set libs {}
foreach name [dict get $chip_corner_libs $corner] {
  lappend libs [chip_lib $name]
}
lappend libs [dict get $chip_part_libs $corner]
if {$corner ne "slow"} {
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $::env(WEIGHT_DB)
set_mode $mode
define_scene $corner -mode $mode -liberty $libs
set ::clock_tree_built 1
read_sdc $::env(WEIGHT_SDC)
set_propagated_clock [all_clocks]
chip_read_spef $::env(WEIGHT_SPEF) [list $corner]

# Find the macro and its read registers
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    set macro [$inst getName]
  }
}
if {$macro eq ""} {
  error "weight_sram_clock: no weight SRAM in the layout"
}
set read_regs [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" u_core.u_transform.u_weight_sram.rdata*]
if {[llength $read_regs] != 64} {
  error "weight_sram_clock: found [llength $read_regs] read registers, not 64"
}
set macro_inputs [get_pins -quiet [list $macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN \
  $macro/A_BIST_ADDR* $macro/A_BIST_DIN* $macro/A_BIST_EN $macro/A_BIST_MEN $macro/A_BIST_WEN $macro/A_BIST_REN]]
set macro_outputs [get_pins $macro/A_DOUT*]

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.3f $worst]}
}

# Read clock arrivals and the worst slack around the macro
set macro_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
set reg_arrivals {}
foreach reg $read_regs {
  lappend reg_arrivals [get_property [get_pins [get_full_name $reg]/CLK] arrival_max_rise]
}
set reg_arrivals [lsort -real $reg_arrivals]
set read_setup [worst_of [find_timing_paths -through $macro_outputs -path_delay max]]
set read_hold [worst_of [find_timing_paths -through $macro_outputs -path_delay min]]
set in_setup [worst_of [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 200 -endpoint_path_count 1]]
set in_hold [worst_of [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 200 -endpoint_path_count 1]]

# Read the transform's next stages: the products behind the read registers,
# and the sums into the axis registers
set multiply_setup [worst_of [find_timing_paths -from $read_regs -path_delay max]]
set sum_setup [worst_of [find_timing_paths -to [get_cells u_core.u_transform.axis_data*] -path_delay max]]
puts [format "weight_sram: %-6s %-5s macro_clk %6.3f read_clk %6.3f..%6.3f  read setup %7s hold %7s  into macro setup %7s hold %7s  multiply %7s  sum %7s" \
  $mode $corner $macro_arrival [lindex $reg_arrivals 0] [lindex $reg_arrivals end] $read_setup $read_hold $in_setup $in_hold \
  $multiply_setup $sum_setup]
