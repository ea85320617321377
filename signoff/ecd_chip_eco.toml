# Chip top after the period relation ECO on the layout of release 1.0.1
include = ["signoff/ecd_chip.limits.toml", "signoff/ecd_chip_views.toml"]
name = "ecd_chip-eco"
design = "build/eco/ecd_chip.json"
patience = 3

[files]
synth = "build/chip_eco/1_synth.v"
def = "build/chip_eco/6_final.def"
gds = "build/chip_eco/6_final.gds"

# The ECO starts from the released layout. Its registers, gates and clock
# leaf buffers are new, so the netlist, the logic and the clock tree's sinks
# differ from the start, and new wires cross the base layers.
[frozen]
start = "build/chip/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_18141_", "_18142_", "_18148_", "_18149_", "_18150_", "_18151_", "_18152_", "_18158_",
  "_18159_", "_18160_", "_18161_", "_18165_", "_18166_", "_18167_", "_18168_", "_18169_",
  "_18170_", "_18171_", "_18172_", "_18173_", "_18436_", "_18437_", "_18438_", "_18439_",
  "_18440_", "_18441_", "_18442_", "_18443_", "_18444_", "_18445_", "_18446_", "_18447_",
  "_18448_", "_18449_", "_18450_", "_18451_", "_18452_", "_18453_", "_18454_", "_18455_",
  "_18520_", "_18521_", "_18522_", "_18523_", "rebuffer2422", "rebuffer2423", "rebuffer2424",
  "rebuffer2425", "rebuffer2426", "rebuffer2916", "rebuffer2917", "rebuffer2918", "rebuffer3983",
  "_18236_", "_18320_", "_19244_", "_32344_", "_32511_", "_32672_", "hold7948", "load_slew4275",
  "rebuffer1199", "rebuffer1457", "rebuffer1462", "rebuffer1603", "rebuffer3502", "rebuffer3526",
  "rebuffer723", "rebuffer900", "rebuffer906", "u_core.boundary_period_valid[1]$_DFF_PN0_",
  "u_core.u_adc_port0.smp_valid$_DFF_PN0_",
]
reason = "the 53 gates and buffers that fed the sixteen reference registers lost their loads and are removed, and legalization and timing repair moved 19 released cells beside the new ones"

# Targets of the change: the changed synthesis brings 573 gates and 135
# registers, which take their scan twins, 32 clock leaf buffers and 4 branch
# buffers join them, five lockup latches with their ties and the repeaters
# of the longest scan runs join the chains, and design and timing repair add
# repeaters on new wires over 500 um, buffers and hold cells; only the 53
# gates that fed the sixteen reference registers go; legalization and repair
# move a few neighbours; and every net of a new, resized, moved or rewired
# cell is routed again, with the chain links into the new registers and the
# wires that the router moves beside them. The margins of release 1.0.1 are
# kept. Release 1.1 added 1,465 cells and rerouted 6,624 nets without the
# scan chains and the repeaters on long new wires.
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 8000

[[goal]]
figure = "setup_slack_ns"
min = 0.236

[[goal]]
figure = "hold_slack_ns"
min = 0.083
