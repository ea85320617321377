# Flow checks

CHECK_PART_DEF ?= $(PART_BUILD)/5_place.def
CHECK_CHIP_DB ?= $(CHIP_BUILD)/5_place.odb
CHECK_SLACK_LEVELS ?= ecd_part=$(PART_BUILD)/5_place ecd_chip=$(CHIP_BUILD)/5_place
CHECK_PENDING ?= signoff/pending

.PHONY: check-part-floorplan check-chip-floorplan check-slack check-flow-cases

# Hold the placed partition to its outline, keep-outs, pins and chains
check-part-floorplan:
	python3 scripts/check_part_floorplan.py $(CHECK_PART_DEF)

# Hold the placed chip to its pad ring, columns, spine and rows
check-chip-floorplan:
	CHECK_DB=$(CHECK_CHIP_DB) CHECK_FLOW=flow/chip CHECK_LIMITS=signoff/ecd_chip.limits.toml \
	  PART_LEF=$(PART_LEF) $(PNR_RUN) scripts/check_chip_floorplan.tcl

# Read both levels' placed reports for slack, constraints and legality
check-slack:
	python3 scripts/check_slack.py --pending $(CHECK_PENDING) $(CHECK_SLACK_LEVELS)

# See each check fail on its bad inputs
check-flow-cases:
	PNR_RUN='$(PNR_RUN)' bash tests/cases/flow_checks.sh

# Read the weight SRAM's clock against its read registers, and the slack
# around it, in every mode at both corners, one session each
WEIGHT_BUILD ?= $(CHIP_BUILD)
WEIGHT_PART_BUILD ?= $(PART_BUILD)
.PHONY: report-weight-sram
report-weight-sram:
	set -o pipefail; for mode in func bist shift; do for corner in slow fast; do \
	  CHIP_RESULTS=$(WEIGHT_BUILD)/weight_sram CHIP_SDC=$(CHIP_SDC) CHIP_SHIFT_SDC=$(CHIP_SHIFT_SDC) \
	    PART_LEF=$(WEIGHT_PART_BUILD)/ecd_part.lef PART_LIB=$(WEIGHT_PART_BUILD)/ecd_part_slow.lib \
	    PART_FAST_LIB=$(WEIGHT_PART_BUILD)/ecd_part_fast.lib WEIGHT_DB=$(WEIGHT_BUILD)/6_final.odb \
	    WEIGHT_SPEF=$(WEIGHT_BUILD)/6_final.spef WEIGHT_CORNER=$$corner WEIGHT_MODE=$$mode \
	    WEIGHT_SDC=sdc/ecd_chip_$$mode.sdc $(PNR_RUN) scripts/weight_sram_clock.tcl \
	    > $(WEIGHT_BUILD)/weight_sram_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(WEIGHT_BUILD)/weight_sram_$${mode}_$$corner.log; exit 1; }; \
	  grep '^weight_sram:' $(WEIGHT_BUILD)/weight_sram_$${mode}_$$corner.log || exit 1; \
	done; done
