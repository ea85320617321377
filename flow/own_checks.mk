# Layout checks of the project

OWN_CHECKS ?= build/own_checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_CHIP_GDS ?= build/chip/6_final.gds
TM2_PART_GDS ?= build/part/6_final.gds
DENSITY_PART_RUN ?= build/signoff/ecd_part
DENSITY_CHIP_RUN ?= build/signoff/ecd_chip
DENSITY_PAD_REACH ?= 300
SRAM_LEF_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
DENSITY_PART_LEFS ?= $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
DENSITY_CHIP_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                     build/part/ecd_part.lef
IR_PART_RUN ?= $(DENSITY_PART_RUN)
IR_CHIP_RUN ?= $(DENSITY_CHIP_RUN)
IR_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef build/part/ecd_part.lef
IR_WORST ?= $(OWN_CHECKS)/ir_worst
IR_WORST_PART_VIEWS ?= build/part

.PHONY: check-tm2-spacing check-current-density report-ir ir-images report-ir-worst report-ir-pads check-own-cases

# Hold wide TopMetal2 lines 5 um apart on both levels
# The partition has no TopMetal2, so an empty layer passes there.
check-tm2-spacing:
	@mkdir -p $(OWN_CHECKS)
	status=0; \
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_CHIP_GDS) 2>&1 | tee $(OWN_CHECKS)/tm2_spacing_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --allow-empty $(TM2_PART_GDS) 2>&1 | tee $(OWN_CHECKS)/tm2_spacing_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Hold supply wires and vias to 70% of the DC limit at 1.25 times peak power
check-current-density:
	@mkdir -p $(OWN_CHECKS)
	status=0; \
	python3 scripts/check_current_density.py $(DENSITY_PART_RUN) $(addprefix --macro-lef ,$(DENSITY_PART_LEFS)) \
	  2>&1 | tee $(OWN_CHECKS)/current_density_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/check_current_density.py $(DENSITY_CHIP_RUN) --pad-reach $(DENSITY_PAD_REACH) \
	  $(addprefix --macro-lef ,$(DENSITY_CHIP_LEFS)) 2>&1 | tee $(OWN_CHECKS)/current_density_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Run the kit's antenna deck with diodes counted only where they join
# The router's antenna check and the kit's own deck both take a diode that
# only a higher metal joins as protection, and the partitions' abstract
# carries no antenna figures, so a gate at a partition's edge can pass both.
ANTENNA_PART_GDS ?= build/part/6_final.gds
ANTENNA_CHIP_GDS ?= build/chip/6_final.gds
.PHONY: check-antenna-strict check-antenna-strict-cases
check-antenna-strict:
	@mkdir -p $(OWN_CHECKS)/antenna
	status=0; \
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' bash scripts/check_antenna_strict.sh $(ANTENNA_PART_GDS) ecd_part $(OWN_CHECKS)/antenna \
	  2>&1 | tee $(OWN_CHECKS)/antenna_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' bash scripts/check_antenna_strict.sh $(ANTENNA_CHIP_GDS) ecd_chip $(OWN_CHECKS)/antenna \
	  2>&1 | tee $(OWN_CHECKS)/antenna_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

check-antenna-strict-cases:
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' bash tests/cases/antenna_strict.sh

# Add both levels' static drop at 1.25 times peak, and draw each level's drop
report-ir:
	@mkdir -p $(OWN_CHECKS)
	status=0; \
	python3 scripts/ir_report.py --level $(IR_PART_RUN) signoff/ecd_part.limits.toml \
	  --level $(IR_CHIP_RUN) signoff/ecd_chip.limits.toml $(addprefix --macro-lef ,$(IR_LEFS)) \
	  2>&1 | tee $(OWN_CHECKS)/ir_report.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/ir_image.py $(IR_PART_RUN) $(OWN_CHECKS)/ecd_part_ir.png --bins 110 \
	  2>&1 | tee $(OWN_CHECKS)/ir_image_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/ir_image.py $(IR_CHIP_RUN) $(OWN_CHECKS)/ecd_chip_ir.png --block ecd_part \
	  $(addprefix --macro-lef ,$(IR_LEFS)) 2>&1 | tee $(OWN_CHECKS)/ir_image_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Copy the drop maps into the documents
ir-images: report-ir
	cp $(OWN_CHECKS)/ecd_part_ir.png doc/images/ecd_part_ir.png
	cp $(OWN_CHECKS)/ecd_chip_ir.png doc/images/ecd_chip_ir.png

# Bound the drop and current density of every corner at 1.25 times peak power
# Each corner is analysed with its own current and metal, and the bound takes
# the corner with the highest supply current in the metal of the hottest
# corner. Each case's drop is judged in percent of the supply of the corner
# whose current it carries.
IR_WORST_CASES ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C bound
report-ir-worst:
	@mkdir -p $(IR_WORST)
	python3 scripts/ir_worst.py --part-run $(IR_PART_RUN) --chip-run $(IR_CHIP_RUN) --part-views $(IR_WORST_PART_VIEWS) \
	  --out $(IR_WORST) --threads $(THREADS) --openroad $(OPENROAD) \
	  2>&1 | tee $(IR_WORST)/ir_worst.log; test $${PIPESTATUS[0]} -eq 0
	status=0; \
	for case in $(IR_WORST_CASES); do \
	  python3 scripts/ir_report.py --level $(IR_WORST)/$$case/ecd_part signoff/ecd_part.limits.toml \
	    --level $(IR_WORST)/$$case/ecd_chip signoff/ecd_chip.limits.toml $(addprefix --macro-lef ,$(IR_LEFS)) \
	    2>&1 | tee $(IR_WORST)/ir_report_$$case.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	python3 scripts/check_current_density.py $(IR_WORST)/bound/ecd_part $(addprefix --macro-lef ,$(DENSITY_PART_LEFS)) \
	  2>&1 | tee $(IR_WORST)/current_density_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/check_current_density.py $(IR_WORST)/bound/ecd_chip --pad-reach $(DENSITY_PAD_REACH) \
	  $(addprefix --macro-lef ,$(DENSITY_CHIP_LEFS)) 2>&1 | tee $(IR_WORST)/current_density_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/ir_image.py $(IR_WORST)/bound/ecd_part $(IR_WORST)/ecd_part_ir.png --bins 110 \
	  2>&1 | tee $(IR_WORST)/ir_image_part.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/ir_image.py $(IR_WORST)/bound/ecd_chip $(IR_WORST)/ecd_chip_ir.png --block ecd_part \
	  $(addprefix --macro-lef ,$(IR_LEFS)) 2>&1 | tee $(IR_WORST)/ir_image_chip.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory report-ir-pads || status=1; \
	exit $$status

# Report each core supply pad's current, and the density near it, at the slow
# corner and at the bound
# The analyses of report-ir-worst are read, and report-ir-worst ends with
# this report. The bound carries the highest current in the hottest metal,
# so it gives the worst density beside each pad.
IR_PADS_CASES ?= slow_1p08V_125C bound
IR_PADS_REACH ?= 150
report-ir-pads:
	@mkdir -p $(OWN_CHECKS)
	status=0; \
	for case in $(IR_PADS_CASES); do \
	  python3 scripts/ir_pads.py $(IR_WORST)/$$case/ecd_chip --reach $(IR_PADS_REACH) $(addprefix --macro-lef ,$(IR_LEFS)) \
	    2>&1 | tee $(OWN_CHECKS)/ir_pads_$$case.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Checks of a release run, each with the pending keys that may hold its miss
# The chip's floorplan and slack are read on its routed layout. The longest
# checks come first, since several run side by side.
OWN_RELEASE_CHECKS = check-idle-power check-mutants sim-scan-timed check-antenna-strict check-handoff-sdc sim-taps check-proofs \
  report-ir-worst check-clock-slew check-flow-prediction sim-latency eq-chip eq-part sim-scan-part sim-scan-chip \
  sim-bist-part sim-bist-chip check-flat-timing check-flat-timing-signoff check-part-floorplan \
  check-chip-floorplan check-slack sim-xcheck sim-idle sim-sample-spacing sim-reset-registers check-tm2-spacing \
  check-current-density report-ir report-weight-sram check-chip-views=chip-views
OWN_RELEASE_JOBS ?= 3
OWN_RELEASE_OUT ?= $(OWN_CHECKS)/release
OWN_RELEASE_SETTINGS = CHECK_CHIP_DB=$(CHIP_BUILD)/6_final.odb CHECK_SLACK_ROUTED=ecd_chip=$(CHIP_BUILD)/6_final

# Measure the latency in the workload and in the tie cases
.PHONY: sim-latency
sim-latency:
	THREADS=$(THREADS) bash scripts/latency_sim.sh

# See the release run fail on a miss that no pending row holds
.PHONY: check-own-release-cases
check-own-release-cases:
	bash tests/cases/own_checks_release.sh

# See the checks fail on their bad inputs
check-own-cases:
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' DENSITY_PART_RUN='$(DENSITY_PART_RUN)' DENSITY_CHIP_RUN='$(DENSITY_CHIP_RUN)' \
	  IR_LEFS='$(IR_LEFS)' IR_WORST_PART_VIEWS='$(IR_WORST_PART_VIEWS)' OPENROAD='$(OPENROAD)' THREADS='$(THREADS)' \
	  bash tests/cases/own_checks.sh
