# Functional ECO of the chip top on the released layout

# The released sources and scripts stay as they are, so that the rest of
# this Makefile still builds the released layout. The ECO's RTL and test
# change is applied to a copy of the sources, and its script edits the
# released routed database into a folder of its own.
ECO_SRC := build/eco/src
ECO_BUILD := build/chip_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TEST_PATCH := eco/1_tie_test.patch
ECO_CARRY := eco/ecd_chip_relation.carry
ECO_COPIED := rtl tb tests model scripts designs
ECO_DESIGN := build/eco/ecd_chip.json
ECO_START := $(CHIP_BUILD)/6_3_eco.odb
ECO_ENV = CHIP_RESULTS=$(ECO_BUILD) CHIP_NETLIST=$(ECO_BUILD)/1_synth.v CHIP_SDC=$(CHIP_SDC) \
          CHIP_SHIFT_SDC=$(CHIP_SHIFT_SDC) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_FAST_LIB=$(PART_FAST_LIB)
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: eco eco-src eco-route eco-defect eq-chip-eco eco-latency

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png
eco-route: $(ECO_BUILD)/6_3_eco.odb

build/eco/%.stamp: FORCE
	@mkdir -p build/eco
	@$(STAMP) $@ $(STAMP_WORDS)

$(ECO_BUILD)/%.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(STAMP_WORDS)

# Copy the sources and apply the patches in order
build/eco/src.stamp: STAMP_WORDS = $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED))
$(ECO_DESIGN): build/eco/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c "import json, sys; design = json.load(open('$(ECO_SRC)/designs/ecd_chip.json')); \
	  prefix = lambda paths: ['$(ECO_SRC)/' + path if not path.startswith('$$') else path for path in paths]; \
	  design['files'] = prefix(design['files']); design['bench']['files'] = prefix(design['bench']['files']); \
	  json.dump(design, open('$@', 'w'), indent=2)"
eco-src: $(ECO_DESIGN)

# Synthesize the changed top as the released one was
# The design file names the copied sources but holds none of their text, so
# the released sources and the patches stand for the changed ones.
$(ECO_BUILD)/1_synth.stamp: STAMP_WORDS = -t "$(THREADS)" $(ECO_DESIGN) $(ECO_PATCHES) $(shell git ls-files rtl designs) \
  $(CHIP_SDC_FILES) tools/synth.tcl
$(ECO_BUILD)/1_synth.stamp: $(ECO_DESIGN)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	python3 -c "import json; files = json.load(open('$(ECO_DESIGN)'))['files']; \
	  print('\n'.join(path for path in files if '/rtl/part/' not in path or path.endswith('ecd_part.sv')))" \
	  > $(ECO_BUILD)/1_synth.f
	{ time SYNTH_EXTRA_LIBS=$(CHIP_IO_LIB) $(SYNTH_RUN) ecd_chip $@ $(ECO_BUILD)/1_synth.f $(CHIP_SDC) ecd_part; } \
	  2>&1 | tee $(ECO_BUILD)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# List the cells to copy and the pins to rewire
$(ECO_BUILD)/eco_cells.stamp: STAMP_WORDS = $(CHIP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_CARRY) scripts/eco_cones.py $(PART_LEF)
$(ECO_BUILD)/eco_cells.stamp: $(CHIP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(PART_LEF)
$(ECO_BUILD)/eco_cells.tcl: $(ECO_BUILD)/eco_cells.stamp
	python3 scripts/eco_cones.py $(CHIP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
	  $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_CARRY) $@ \
	  $(ECO_PLATFORM)/lef/sg13g2_io.lef $(ECO_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(PART_LEF) \
	  2>&1 | tee $(ECO_BUILD)/eco_cells.log; test $${PIPESTATUS[0]} -eq 0

# Edit, place and route the change on the released routed layout
$(ECO_BUILD)/6_3_eco.stamp: STAMP_WORDS = -t "$(THREADS)" $(ECO_START) $(ECO_BUILD)/eco_cells.tcl flow/chip/eco_relation.tcl flow/chip/eco_power.tcl \
  $(PART_LEF) $(PART_LIB) $(CHIP_FLOW) $(CHIP_SDC_FILES) $(CHIP_ROUTE_FLOW)
$(ECO_BUILD)/6_3_eco.stamp: $(ECO_START) $(ECO_BUILD)/eco_cells.tcl $(PART_LEF) $(PART_LIB) $(PART_FAST_LIB)
$(ECO_BUILD)/6_3_eco.odb: $(ECO_BUILD)/6_3_eco.stamp
	{ time $(ECO_ENV) ECO_START=$(ECO_START) ECO_CELLS=$(ECO_BUILD)/eco_cells.tcl $(PNR_RUN) flow/chip/eco_relation.tcl; } \
	  2>&1 | tee $(ECO_BUILD)/6_3_eco.log; test $${PIPESTATUS[0]} -eq 0

# Fill and finish the layout with the released final stage
$(ECO_BUILD)/6_final.stamp: STAMP_WORDS = -t "$(THREADS)" $(ECO_BUILD)/6_3_eco.odb flow/chip/6_final.tcl $(PART_LEF) $(PART_LIB) \
  $(CHIP_FLOW) $(CHIP_SDC_FILES) $(CHIP_ROUTE_FLOW)
$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/6_3_eco.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	{ time $(ECO_ENV) $(PNR_RUN) flow/chip/6_final.tcl; } 2>&1 | tee $(ECO_BUILD)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# Stream, seal and fill as the released layout
$(ECO_BUILD)/gds.stamp: STAMP_WORDS = -t "$(CHIP_DIE) $(THREADS)" $(ECO_BUILD)/6_final.def $(PART_LEF) $(PART_GDS) flow/chip/gds.py flow/chip/fill.py
$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/6_final.odb $(PART_GDS)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.stamp
	{ time $(CHIP_KLAYOUT) -r flow/chip/gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd part_lef=$(PART_LEF) \
	    -rd part_gds=$(PART_GDS) -rd gds_file=$(ECO_BUILD)/6_merged.gds \
	  && $(CHIP_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	    -rd input=$(ECO_BUILD)/6_merged.gds -rd output=$(ECO_BUILD)/6_sealed.gds \
	  && $(CHIP_KLAYOUT) -r flow/chip/fill.py -rd input_file=$(ECO_BUILD)/6_sealed.gds -rd gds_file=$@ \
	    -rd threads=$(THREADS); } \
	  2>&1 | tee $(ECO_BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_BUILD)/6_final.png: $(ECO_BUILD)/6_final.odb flow/chip/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/6_final.def IMAGE_FILE=$@ PART_LEF=$(PART_LEF) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/chip/image.tcl > $(ECO_BUILD)/6_final.image.log 2>&1

# Prove the ECO's netlist equal to the changed RTL
eq-chip-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) eq-chip CHIP_BUILD=$(ECO_BUILD) EQ_BUILD=build/eq_eco EQ_CHIP_DESIGN=$(ECO_DESIGN) \
	  CHIP_SOURCES="$$(tr '\n' ' ' < $(ECO_BUILD)/1_synth.f)"

# Latency and the period reference on the changed RTL
eco-latency: $(ECO_DESIGN)
	cd $(ECO_SRC) && THREADS=$(THREADS) bash scripts/latency_sim.sh

# Show the defect on the released RTL: the tie case must fail there
eco-defect:
	rm -rf build/eco/released
	mkdir -p build/eco/released
	git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C build/eco/released
	patch -p1 -s -d build/eco/released < $(ECO_TEST_PATCH)
	cd build/eco/released && { THREADS=$(THREADS) bash scripts/latency_sim.sh --case tie > defect.log 2>&1; \
	  status=$$?; tail -5 defect.log; test $$status -ne 0 && grep -q "moved" defect.log \
	  && echo "eco: the released RTL fails the tie cases, as expected" \
	  || { echo "eco: the released RTL did not fail the tie cases"; false; }; }

clean::
	rm -rf build/eco $(ECO_BUILD) build/eq_eco

# The project's own checks on the ECO's netlist and layout
.PHONY: eco-checks sim-scan-eco sim-bist-eco check-flat-timing-eco check-flat-timing-signoff
sim-scan-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) sim-scan-chip SIM_CHIP_NETLIST=$(ECO_BUILD)/6_final.v SIM_BUILD=build/sim_eco

sim-bist-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) sim-bist-chip SIM_CHIP_NETLIST=$(ECO_BUILD)/6_final.v SIM_BUILD=build/sim_eco

check-flat-timing-eco: $(ECO_BUILD)/6_final.odb
	$(MAKE) check-flat-timing FLAT_TIMING_CHIP=$(ECO_BUILD) FLAT_TIMING=build/flat_timing_eco

# Time both levels flat on the sign-off command's extraction of the ECO'd chip
check-flat-timing-signoff:
	$(MAKE) check-flat-timing FLAT_TIMING_EXTRACTION=signoff FLAT_TIMING_SIGNOFF_CHIP=ecd_chip-eco \
	  FLAT_TIMING_CHIP=$(ECO_BUILD) FLAT_TIMING=build/flat_timing_signoff

eco-checks: $(ECO_BUILD)/6_final.gds
	$(MAKE) eq-chip-eco sim-scan-eco sim-bist-eco check-flat-timing-eco eco-latency eco-defect
