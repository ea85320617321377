include = ["signoff/ecd_chip.limits.toml", "signoff/ecd_chip_views.toml"]
design = "designs/ecd_chip.json"
patience = 3

[files]
synth = "build/chip/1_synth.v"
def = "build/chip/6_final.def"
gds = "build/chip/6_final.gds"

# Timing goals of release 1.2: the rebuilt top keeps the setup and hold
# slack of release 1.0.1 in every mode.
[[goal]]
figure = "setup_slack_ns"
min = 0.236

[[goal]]
figure = "hold_slack_ns"
min = 0.083
