# Netlist and reset simulations

SIM_BUILD ?= build/sim
CHIP_BUILD ?= build/chip
SIM_PART_NETLIST ?= $(PART_BUILD)/6_final.v
SIM_CHIP_NETLIST ?= $(CHIP_BUILD)/6_final.v
SIM_ENV = SIM_BUILD=$(SIM_BUILD) PART_NETLIST=$(SIM_PART_NETLIST) CHIP_NETLIST=$(SIM_CHIP_NETLIST) \
          SIM_GATE_RUN='$(SIM_GATE_RUN)' SIM_KIT_RUN='$(SIM_KIT_RUN)'

.PHONY: sim-scan sim-scan-part sim-scan-chip sim-bist sim-bist-part sim-bist-chip \
        sim-xcheck sim-xcheck-part sim-xcheck-chip sim-cases sim-taps sim-scan-timed

# Shift patterns through every scan chain of the final netlists
sim-scan: sim-scan-part sim-scan-chip
sim-scan-part sim-scan-chip: sim-scan-%:
	$(SIM_ENV) bash scripts/scan_shift_sim.sh $*

# Run memory BIST on the final netlists, on good SRAMs and on one broken SRAM at a time
sim-bist: sim-bist-part sim-bist-chip
sim-bist-part sim-bist-chip: sim-bist-%:
	$(SIM_ENV) bash scripts/bist_netlist_sim.sh $*

# Release reset on the RTL in four states and look for X or Z
sim-xcheck: sim-xcheck-part sim-xcheck-chip
sim-xcheck-part sim-xcheck-chip: sim-xcheck-%:
	$(SIM_ENV) bash scripts/xcheck_sim.sh $*

# See each of these checks fail on a bad input
sim-cases:
	$(SIM_ENV) bash scripts/sim_cases.sh part chip

# Run the canceller test at tap counts other than the built one
sim-taps:
	SIM_BUILD=$(SIM_BUILD) bash scripts/canceller_taps_sim.sh

# Shift the same patterns with the routed delays of the slow and the fast
# corner, which run side by side on half the threads each
sim-scan-timed: override THREADS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
sim-scan-timed:
	for level in part chip; do \
	  $(SIM_ENV) PNR_RUN='$(PNR_RUN)' bash scripts/scan_timed_sim.sh $$level || exit 1; \
	done
