# Flow checks

CHECK_PART_DEF ?= $(PART_BUILD)/5_place.def
CHECK_CHIP_DB ?= $(CHIP_BUILD)/5_place.odb
CHECK_SLACK_CHIP ?= ecd_chip=$(CHIP_BUILD)/5_place
CHECK_SLACK_LEVELS ?= ecd_part=$(PART_BUILD)/5_place $(CHECK_SLACK_CHIP)
CHECK_SLACK_ROUTED ?=
CHECK_SLACK_DB ?=
CHECK_SLACK_SPEF ?=
CHECK_SLACK_OUT ?= $(OWN_CHECKS)/slack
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
# With CHECK_SLACK_DB set, the chip's reports are written in
# CHECK_SLACK_OUT from that layout at the slow corner on its SPEF, so the
# setup slack read there is the routed one. CHECK_SLACK_ROUTED adds the
# setup and hold slack of every scene from a level's routed path reports.
define CHECK_SLACK_SESSION
source flow/chip/setup.tcl
source scripts/check_slack.tcl
read_db $$::env(CHECK_SLACK_DB)
tee -file $$::env(CHIP_RESULTS)/ecd_chip.sdc.rpt [list read_sdc $$::env(CHIP_SDC)]
set_propagated_clock [all_clocks]
read_spef $$::env(CHECK_SLACK_SPEF)
write_check_reports $$::env(CHIP_RESULTS)/ecd_chip
endef

check-slack:
	$(if $(CHECK_SLACK_DB),$(shell rm -rf $(CHECK_SLACK_OUT) && mkdir -p $(CHECK_SLACK_OUT))$(file > $(CHECK_SLACK_OUT)/reports.tcl,$(CHECK_SLACK_SESSION)))
	$(if $(CHECK_SLACK_DB),CHIP_RESULTS=$(CHECK_SLACK_OUT) CHIP_SDC=$(CHIP_SDC) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) \
	  CHECK_SLACK_DB=$(CHECK_SLACK_DB) CHECK_SLACK_SPEF=$(CHECK_SLACK_SPEF) $(PNR_RUN) $(CHECK_SLACK_OUT)/reports.tcl \
	  > $(CHECK_SLACK_OUT)/reports.log 2>&1 || { tail -n 5 $(CHECK_SLACK_OUT)/reports.log; exit 1; })
	python3 scripts/check_slack.py --pending $(CHECK_PENDING) $(CHECK_SLACK_LEVELS) $(addprefix --routed ,$(CHECK_SLACK_ROUTED))

# See each check fail on its bad inputs
check-flow-cases:
	PNR_RUN='$(PNR_RUN)' bash tests/cases/flow_checks.sh

# Read the weight SRAM's clock against its read registers, and the slack
# around it, in every mode at both corners, one session each
# The SPEF is copied into WEIGHT_OUT first, because each session writes its
# corner's scaled copy beside the SPEF it reads, and the layout's folder may
# be shared.
WEIGHT_BUILD ?= $(CHIP_BUILD)
WEIGHT_PART_BUILD ?= $(PART_BUILD)
WEIGHT_OUT ?= $(OWN_CHECKS)/weight_sram
.PHONY: report-weight-sram
report-weight-sram:
	rm -rf $(WEIGHT_OUT) && mkdir -p $(WEIGHT_OUT)
	cp $(WEIGHT_BUILD)/6_final.spef $(WEIGHT_OUT)/6_final.spef
	@echo "weight_sram: $(WEIGHT_BUILD)/6_final.odb, logs in $(WEIGHT_OUT)"
	set -o pipefail; for mode in func bist shift; do for corner in slow fast; do \
	  CHIP_RESULTS=$(WEIGHT_OUT) CHIP_SDC=$(CHIP_SDC) CHIP_SHIFT_SDC=$(CHIP_SHIFT_SDC) \
	    PART_LEF=$(WEIGHT_PART_BUILD)/ecd_part.lef PART_LIB=$(WEIGHT_PART_BUILD)/ecd_part_slow.lib \
	    PART_FAST_LIB=$(WEIGHT_PART_BUILD)/ecd_part_fast.lib WEIGHT_DB=$(WEIGHT_BUILD)/6_final.odb \
	    WEIGHT_SPEF=$(WEIGHT_OUT)/6_final.spef WEIGHT_CORNER=$$corner WEIGHT_MODE=$$mode \
	    WEIGHT_SDC=sdc/ecd_chip_$$mode.sdc $(PNR_RUN) scripts/weight_sram_clock.tcl \
	    > $(WEIGHT_OUT)/weight_sram_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(WEIGHT_OUT)/weight_sram_$${mode}_$$corner.log; exit 1; }; \
	  grep '^weight_sram:' $(WEIGHT_OUT)/weight_sram_$${mode}_$$corner.log || exit 1; \
	done; done

# Read the clock slew at every pin of the tree in every mode and corner of
# the routed chip, one session each
# The limit is the sign-off command's for registers' clock pins at the
# typical corner, held here at every corner and at the clock pins of macros
# and partitions too. The inputs of tree cells are reported.
CLOCK_SLEW_BUILD ?= $(CHIP_BUILD)
CLOCK_SLEW_OUT ?= $(OWN_CHECKS)/clock_slew
CLOCK_SLEW_LIMIT_PS ?= 150
.PHONY: check-clock-slew check-clock-slew-cases
check-clock-slew:
	rm -rf $(CLOCK_SLEW_OUT) && mkdir -p $(CLOCK_SLEW_OUT)
	cp $(CLOCK_SLEW_BUILD)/6_final.spef $(CLOCK_SLEW_OUT)/6_final.spef
	@echo "clock_slew: $(CLOCK_SLEW_BUILD)/6_final.odb, limit $(CLOCK_SLEW_LIMIT_PS) ps, logs in $(CLOCK_SLEW_OUT)"
	status=0; for mode in func bist shift; do for corner in slow typ fast; do \
	  CHIP_RESULTS=$(CLOCK_SLEW_OUT) CHIP_SDC=$(CHIP_SDC) CHIP_SHIFT_SDC=$(CHIP_SHIFT_SDC) PART_LEF=$(PART_LEF) \
	    PART_LIB=$(PART_LIB) PART_FAST_LIB=$(PART_FAST_LIB) SLEW_PART_LIB=$(PART_BUILD)/ecd_part_$$corner.lib \
	    SLEW_DB=$(CLOCK_SLEW_BUILD)/6_final.odb SLEW_SPEF=$(CLOCK_SLEW_OUT)/6_final.spef SLEW_CORNER=$$corner \
	    SLEW_MODE=$$mode SLEW_SDC=sdc/ecd_chip_$$mode.sdc SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    $(PNR_RUN) scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT)/clock_slew_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 3 $(CLOCK_SLEW_OUT)/clock_slew_$${mode}_$$corner.log; status=1; }; \
	  grep '^clock_slew: ' $(CLOCK_SLEW_OUT)/clock_slew_$${mode}_$$corner.log | grep -v '^clock_slew: over ' || status=1; \
	done; done; \
	[ $$status -eq 0 ] && echo "PASS: clock slew under $(CLOCK_SLEW_LIMIT_PS) ps at every clock pin of a register, macro or partition" \
	  || { echo "FAIL: clock slew check, see above"; exit 1; }

# Hold the flow's final slack to the sign-off run's, so that a layout closed
# in the flow closes in sign-off
PREDICTION_PREFIX ?= $(CHIP_BUILD)/6_final
PREDICTION_RUN ?= build/signoff/ecd_chip
.PHONY: check-flow-prediction check-flow-prediction-cases
check-flow-prediction:
	python3 scripts/check_flow_prediction.py $(PREDICTION_PREFIX) $(PREDICTION_RUN)/report.json

# See the check fail on its bad inputs
check-flow-prediction-cases:
	PREDICTION_PREFIX=$(PREDICTION_PREFIX) PREDICTION_RUN=$(PREDICTION_RUN) bash tests/cases/flow_prediction.sh

# See the clock slew check fail on its bad inputs
check-clock-slew-cases:
	bash tests/cases/clock_slew.sh
