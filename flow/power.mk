# Idle power against peak

IDLE_POWER_BOUND ?= 15
POWER_BUILD ?= build/own_power/check
YOSYS ?= yosys

# Routed chip top, and the design description of its sources and bench
POWER_CHIP_BUILD ?= $(CHIP_BUILD)
POWER_CHIP_DESIGN ?= designs/ecd_chip.json

# Report each level's power on one thread, four reports side by side
POWER_PNR_RUN = $(subst -threads $(THREADS),-threads 1,$(PNR_RUN))
POWER_ENV = POWER_BUILD=$(POWER_BUILD) IDLE_POWER_BOUND=$(IDLE_POWER_BOUND) THREADS=$(THREADS) \
            CHIP_BUILD=$(POWER_CHIP_BUILD) CHIP_DESIGN=$(POWER_CHIP_DESIGN) PART_BUILD=$(PART_BUILD) YOSYS=$(YOSYS) \
            SIM_SAIF_BUILD='$(SIM_SAIF_BUILD)' PNR_RUN='$(POWER_PNR_RUN)'

.PHONY: check-idle-power check-idle-power-cases

# Hold idle standard-cell power to the bound, in percent of peak, on the routed netlists
check-idle-power:
	$(POWER_ENV) bash scripts/idle_power.sh

# See the idle power check fail on its bad inputs
check-idle-power-cases:
	$(POWER_ENV) bash tests/cases/idle_power.sh
