# Partition parasitics of one corner

# PART_CORNER names the corner (slow, typ or fast). Each corner is extracted
# in its own session, as the timing views are written.
set kit_corner $::env(PART_CORNER)
source flow/common/kit.tcl
source flow/common/part.tcl
source flow/common/part_route.tcl
source flow/common/rc.tcl

read_db $part_build/6_final.odb

# Extract the layout
set folder $part_build/spef_$kit_corner
file mkdir $folder
extract_parasitics -ext_model_file $part_rcx_rules
write_spef $folder/$part_top.spef

# Scale it to the corner and time the function on it
set ::clock_tree_built 1
read_sdc $part_sdc
set_propagated_clock [all_clocks]
part_read_spef $folder/$part_top.spef [list $kit_corner]
file delete $folder/$part_top.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "spef: wrote $folder/$part_top.$kit_corner.spef"
