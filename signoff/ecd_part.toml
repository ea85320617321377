include = "signoff/ecd_part.limits.toml"
design = "designs/ecd_part.json"
patience = 3

[files]
synth = "build/part/1_synth.v"
def = "build/part/6_final.def"
gds = "build/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ecd_part_func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ecd_part_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ecd_part_shift.sdc"]

# Every partition port is registered on both sides of the boundary, so half
# the period is given to the top and half to the partition.
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The kit's own Liberty of the segment SRAM: the platform's copy gives its
# read-data pins a capacitance limit of 6.4e-14 in units of pF, where the
# kit's gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan flops are swapped in after the floorplan and stitched after a first
# global placement, so only the layout has the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
