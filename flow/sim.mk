# Netlist and reset simulations

SIM_BUILD ?= build/sim
CHIP_BUILD ?= build/chip
SIM_PART_NETLIST ?= $(PART_BUILD)/6_final.v
SIM_CHIP_NETLIST ?= $(CHIP_BUILD)/6_final.v
SIM_ENV = SIM_BUILD=$(SIM_BUILD) PART_NETLIST=$(SIM_PART_NETLIST) CHIP_NETLIST=$(SIM_CHIP_NETLIST) \
          SIM_GATE_RUN='$(SIM_GATE_RUN)' SIM_KIT_RUN='$(SIM_KIT_RUN)'

# Chip RTL of the reset, four-state and idle checks
# CHIP_RTL_DESIGN names the design description, CHIP_RTL_TREE the folder that
# holds the benches, probes and models that go with it, and CHIP_RTL_BUILD
# takes the logs. The partition's runs keep the released sources.
CHIP_RTL_DESIGN ?= designs/ecd_chip.json
CHIP_RTL_TREE ?= .
CHIP_RTL_BUILD ?= $(SIM_BUILD)

# Netlist and folder of the chip's timed scan shift
SCAN_TIMED_CHIP_NETLIST ?= $(SIM_CHIP_NETLIST)
SCAN_TIMED_BUILD ?= $(SIM_BUILD)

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
sim-xcheck-chip: XCHECK_ENV = SIM_BUILD=$(CHIP_RTL_BUILD) XCHECK_DESIGN=$(CHIP_RTL_DESIGN) XCHECK_TREE=$(CHIP_RTL_TREE)
sim-xcheck-part sim-xcheck-chip: sim-xcheck-%:
	$(SIM_ENV) $(XCHECK_ENV) bash scripts/xcheck_sim.sh $*

# See each of these checks fail on a bad input
sim-cases:
	$(SIM_ENV) bash scripts/sim_cases.sh part chip

# Run the canceller test at tap counts other than the built one
sim-taps:
	SIM_BUILD=$(SIM_BUILD) SIM_KIT_RUN='$(SIM_KIT_RUN)' bash scripts/canceller_taps_sim.sh

# Shift the same patterns with the routed delays of the slow and the fast
# corner, which run side by side on half the threads each
sim-scan-timed: override THREADS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
sim-scan-timed:
	for level in part chip; do \
	  $(SIM_ENV) SIM_BUILD=$(SCAN_TIMED_BUILD) CHIP_NETLIST=$(SCAN_TIMED_CHIP_NETLIST) PNR_RUN='$(PNR_RUN)' \
	    bash scripts/scan_timed_sim.sh $$level || exit 1; \
	done

# Release reset on the chip's RTL in four states with every partition clock
# stopped, and look for X in the registers on both sides of each partition
# port, the SRAM controls, the clock gates and the pair relation.
# RESET_SOURCES can swap a file.
RESET_OUT = $(CHIP_RTL_BUILD)/reset_registers
RESET_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHIP_RTL_DESIGN)'))['files']))")
KIT_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v)
KIT_PAD_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

.PHONY: sim-reset-registers
sim-reset-registers:
	rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)
	@echo "reset: $(words $(RESET_SOURCES)) sources of $(CHIP_RTL_DESIGN), log in $(RESET_OUT)/sim.log"
	$(SIM_KIT_RUN) --top ecd_chip_reset_tb $(KIT_SRAM_MODELS) $(KIT_PAD_MODELS) $(CHIP_RTL_TREE)/tb/models/kit_cells.sv \
	  $(RESET_SOURCES) $(CHIP_RTL_TREE)/tests/netlist/ecd_xcheck_probe.sv $(CHIP_RTL_TREE)/tests/netlist/ecd_relation_probe.sv \
	  $(CHIP_RTL_TREE)/tb/chip/ecd_chip_reset_tb.sv \
	  > $(RESET_OUT)/sim.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|xcheck: cycle)' $(RESET_OUT)/sim.log | head -n 12; \
	  [ $$status -eq 0 ] && grep -q '^PASS:' $(RESET_OUT)/sim.log

# Run the benches' idle windows in four states with the idle watch bound into
# every clock gate and SRAM, which the sign-off bench may not reach. Every run
# must pass and close at least one idle window with no gated clock edge and no
# SRAM enable. IDLE_CHIP_SOURCES and IDLE_PART_SOURCES can swap a file.
IDLE_OUT = $(SIM_BUILD)/idle
IDLE_CHIP_TESTS ?= idle workload
IDLE_PART_TESTS ?= $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ecd_part.json'))['bench']['plusargs']))")
IDLE_CHIP_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHIP_RTL_DESIGN)'))['files']))")
IDLE_PART_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ecd_part.json'))['files']))")
IDLE_CHIP_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHIP_RTL_DESIGN)'))['bench']['files']))")
IDLE_PART_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ecd_part.json'))['bench']['files']))")
IDLE_CHIP_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(addprefix $(CHIP_RTL_TREE)/tb/models/,ecd_sram_models.sv io_pads.sv kit_cells.sv)
IDLE_PART_MODELS = $(KIT_SRAM_MODELS) tb/models/kit_cells.sv

.PHONY: sim-idle sim-idle-chip sim-idle-part
sim-idle: sim-idle-chip sim-idle-part
sim-idle-chip: IDLE_TESTS = $(IDLE_CHIP_TESTS)
sim-idle-chip: IDLE_FILES = $(IDLE_CHIP_MODELS) $(IDLE_CHIP_SOURCES) $(IDLE_CHIP_BENCH) \
                             $(CHIP_RTL_TREE)/tb/chip/ecd_relation_gate_watch.sv
sim-idle-chip: IDLE_TREE = $(CHIP_RTL_TREE)
sim-idle-chip: IDLE_LEVEL_OUT = $(CHIP_RTL_BUILD)/idle/chip
sim-idle-part: IDLE_TESTS = $(IDLE_PART_TESTS)
sim-idle-part: IDLE_FILES = $(IDLE_PART_MODELS) $(IDLE_PART_SOURCES) $(IDLE_PART_BENCH)
sim-idle-part: IDLE_TREE = .
sim-idle-part: IDLE_LEVEL_OUT = $(IDLE_OUT)/part
sim-idle-chip sim-idle-part: sim-idle-%:
	rm -rf $(IDLE_LEVEL_OUT) && mkdir -p $(IDLE_LEVEL_OUT)
	status=0; for test in $(IDLE_TESTS); do \
	  log=$(IDLE_LEVEL_OUT)/$$test.log; \
	  $(SIM_KIT_RUN) --top ecd_$*_tb $(IDLE_FILES) $(IDLE_TREE)/tb/part/ecd_idle_watch.sv $(IDLE_TREE)/tb/$*/ecd_$*_idle_judge.sv \
	    +test=$$test +period_ns=6.4 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^(BENCH|\[[0-9]+\] (idle watch|relation gate))' $$log | sed "s/^/idle: $* $$test: /"; \
	  if [ $$run -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log \
	      || ! grep -q 'idle watch .* 0 gated clock edges, 0 SRAM enable cycles' $$log \
	      || { [ $* = chip ] && ! grep -q '\] relation gate .*: 0 gated clock edges' $$log; }; then \
	    echo "FAIL: $* $$test, see $$log"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS: every $* run closes its idle windows with no gated clock edge or SRAM enable"

# Run the chip tests with the relation gate watch bound into the top. No frame
# error event may find the gate closed, and the gated relation must match a
# copy on the free core clock.
RELATION_GATE_OUT = $(CHIP_RTL_BUILD)/relation_gate
RELATION_GATE_TESTS ?= $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(CHIP_RTL_DESIGN)'))['bench']['plusargs']))")

.PHONY: sim-relation-gate
sim-relation-gate:
	rm -rf $(RELATION_GATE_OUT) && mkdir -p $(RELATION_GATE_OUT)
	status=0; for test in $(RELATION_GATE_TESTS); do \
	  log=$(RELATION_GATE_OUT)/$$test.log; \
	  $(SIM_KIT_RUN) --top ecd_chip_tb $(IDLE_CHIP_MODELS) $(IDLE_CHIP_SOURCES) $(IDLE_CHIP_BENCH) \
	    $(CHIP_RTL_TREE)/tb/chip/ecd_relation_gate_watch.sv +test=$$test +period_ns=6.4 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^(BENCH|relation gate:)' $$log | sed "s/^/relation gate: $$test: /"; \
	  if [ $$run -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log \
	      || ! grep -Eq '^relation gate: [1-9][0-9]* cycles closed, 0 faults' $$log; then \
	    echo "FAIL: relation gate in $$test, see $$log"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS: every run keeps the relation's registers with its gate and no frame error finds it closed"

# Run the chip tests with the sample spacing watch bound into every
# partition. Two samples of one channel may not reach a partition less than
# 8 cycles apart.
SAMPLE_SPACING_OUT = $(CHIP_RTL_BUILD)/sample_spacing

.PHONY: sim-sample-spacing
sim-sample-spacing:
	rm -rf $(SAMPLE_SPACING_OUT) && mkdir -p $(SAMPLE_SPACING_OUT)
	status=0; for test in $(RELATION_GATE_TESTS); do \
	  log=$(SAMPLE_SPACING_OUT)/$$test.log; \
	  $(SIM_KIT_RUN) --top ecd_chip_tb $(IDLE_CHIP_MODELS) $(IDLE_CHIP_SOURCES) $(IDLE_CHIP_BENCH) \
	    $(CHIP_RTL_TREE)/tb/chip/ecd_sample_spacing_watch.sv +test=$$test +period_ns=6.4 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^(BENCH|spacing watch:)' $$log | sed "s/^/sample spacing: $$test: /"; \
	  if [ $$run -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log \
	      || [ $$(grep -Ec '^spacing watch: partition [0-3], [0-9]+ samples, closest [0-9]+ cycles, 0 faults' $$log) -ne 4 ]; then \
	    echo "FAIL: sample spacing in $$test, see $$log"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS: every run keeps two samples of one channel at least 8 cycles apart at every partition"

# Run the chip testbench's near_wait test alone
# A partition of a near pair whose starts alternate 2 and 3 cycles apart
# waits for its reference's frame 0 or 1 on its return, and must keep its
# relations and come back to its former offset. The reference run of the
# sign-off bench holds the same scenario.
NEAR_WAIT_OUT = $(CHIP_RTL_BUILD)/near_wait

.PHONY: sim-near-wait
sim-near-wait:
	rm -rf $(NEAR_WAIT_OUT) && mkdir -p $(NEAR_WAIT_OUT)
	log=$(NEAR_WAIT_OUT)/near_wait.log; \
	$(SIM_KIT_RUN) --top ecd_chip_tb $(IDLE_CHIP_MODELS) $(IDLE_CHIP_SOURCES) $(IDLE_CHIP_BENCH) \
	  +test=near_wait +period_ns=6.4 > $$log 2>&1; \
	run=$$?; \
	grep -E '^BENCH' $$log | sed 's/^/near wait: /'; \
	if [ $$run -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	  echo "FAIL: near_wait, see $$log"; exit 1; \
	fi; \
	echo "PASS: partition 0 returns to its former offset after waiting for its reference's frame 0 or 1"

# See the idle watch and the reset register check fail on RTL with a mutation
.PHONY: sim-watch-cases
sim-watch-cases:
	SIM_BUILD=$(SIM_BUILD) bash tests/cases/idle_watch.sh
	SIM_BUILD=$(SIM_BUILD) bash tests/cases/reset_registers.sh

# See the chip testbench's relation checks fail on RTL that breaks the rule
.PHONY: check-bench-cases
check-bench-cases:
	SIM_BUILD=$(SIM_BUILD) SIM_KIT_RUN='$(SIM_KIT_RUN)' bash tests/cases/bench_checks.sh
