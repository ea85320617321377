include = ["signoff/ecd_chip.limits.toml", "signoff/ecd_chip_views.toml"]
design = "designs/ecd_chip.json"
patience = 3

[files]
synth = "build/chip/1_synth.v"
def = "build/chip/6_final.def"
gds = "build/chip/6_final.gds"
