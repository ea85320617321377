# Chip top flow

CHIP_BUILD ?= build/chip
CHIP_SOURCES ?= $(COMMON_SOURCES) $(sort $(wildcard rtl/chip/*.sv)) rtl/part/ecd_part.sv
CHIP_SDC := sdc/ecd_chip_func.sdc
CHIP_SHIFT_SDC := sdc/ecd_chip_shift.sdc
CHIP_SDC_FILES := $(sort $(wildcard sdc/ecd_chip_*.sdc))
CHIP_FLOW := flow/chip/setup.tcl flow/chip/pads.tcl scripts/check_slack.tcl
PART_LEF ?= build/part/ecd_part.lef
PART_LIB ?= build/part/ecd_part_slow.lib
PART_FAST_LIB ?= build/part/ecd_part_fast.lib
PART_GDS ?= build/part/6_final.gds
CHIP_IO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_ENV = CHIP_RESULTS=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_BUILD)/1_synth.v CHIP_SDC=$(CHIP_SDC) \
           CHIP_SHIFT_SDC=$(CHIP_SHIFT_SDC) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_FAST_LIB=$(PART_FAST_LIB) \
           CHIP_ROUTE_REPAIR_OPTIONS="$(CHIP_ROUTE_REPAIR_OPTIONS)" CHIP_ECO_REPAIR_OPTIONS="$(CHIP_ECO_REPAIR_OPTIONS)"
CHIP_ROUTE_FLOW := flow/common/chip_route.tcl flow/common/chip_extract.tcl $(CHIP_SHIFT_SDC) $(PART_FAST_LIB)

.PHONY: chip check_chip
chip: $(CHIP_BUILD)/5_place.odb $(CHIP_BUILD)/5_place.png $(CHIP_BUILD)/6_final.gds \
      $(CHIP_BUILD)/6_final.png check_chip

$(CHIP_BUILD)/%.stamp: FORCE
	@mkdir -p $(CHIP_BUILD)
	@$(STAMP) $@ $(STAMP_WORDS)

# Synthesis with the partitions as black boxes and the pads as cells
$(CHIP_BUILD)/1_synth.stamp: STAMP_WORDS = -t "$(THREADS)" $(CHIP_SOURCES) $(CHIP_SDC_FILES) tools/synth.tcl
$(CHIP_BUILD)/1_synth.v: $(CHIP_BUILD)/1_synth.stamp
	printf '%s\n' $(CHIP_SOURCES) > $(CHIP_BUILD)/1_synth.f
	{ time SYNTH_EXTRA_LIBS=$(CHIP_IO_LIB) $(SYNTH_RUN) ecd_chip $@ $(CHIP_BUILD)/1_synth.f $(CHIP_SDC) ecd_part; } \
	  2>&1 | tee $(CHIP_BUILD)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# Name each layout stage, its input checkpoint and further inputs
# The partition's abstract and slow view are prerequisites, so the chip is
# placed and timed on the partition as built.
define chip_stage
$(CHIP_BUILD)/$(1).stamp: STAMP_WORDS = -t "$(THREADS)" $(CHIP_BUILD)/$(2) $(PART_LEF) $(PART_LIB) flow/chip/$(1).tcl $(CHIP_FLOW) $(CHIP_SDC_FILES) $(3)
$(CHIP_BUILD)/$(1).stamp: $(CHIP_BUILD)/$(2) $(PART_LEF) $(PART_LIB) $(3)
$(CHIP_BUILD)/$(1).odb: $(CHIP_BUILD)/$(1).stamp
	{ time $(CHIP_ENV) $(PNR_RUN) flow/chip/$(1).tcl; } 2>&1 | tee $(CHIP_BUILD)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call chip_stage,2_floorplan,1_synth.v))
$(eval $(call chip_stage,3_pdn,2_floorplan.odb))
$(eval $(call chip_stage,4_scan,3_pdn.odb))
$(eval $(call chip_stage,5_place,4_scan.odb))
$(eval $(call chip_stage,6_1_cts,5_place.odb,$(CHIP_ROUTE_FLOW)))
$(eval $(call chip_stage,6_2_route,6_1_cts.odb,$(CHIP_ROUTE_FLOW)))
$(CHIP_BUILD)/6_2_route.stamp: STAMP_WORDS += -t "$(CHIP_ROUTE_REPAIR_OPTIONS)"
$(eval $(call chip_stage,6_3_eco,6_2_route.odb,$(CHIP_ROUTE_FLOW)))
$(CHIP_BUILD)/6_3_eco.stamp: STAMP_WORDS += -t "$(CHIP_ECO_REPAIR_OPTIONS)"
$(eval $(call chip_stage,6_final,6_3_eco.odb,$(CHIP_ROUTE_FLOW)))

# Stream the final layout with the kit's layouts and the partition's, then
# add the seal ring and fill
# The kit's fill script takes far longer than the rest of the flow on this
# die, so flow/chip/fill.py fills every layer that the density rules count
# below TopMetal1, in tiles over THREADS.
CHIP_KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
CHIP_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
# The seal ring takes the die that flow/chip/2_floorplan.tcl sets, which the
# floorplan check holds.
CHIP_DIE := 2792.6
$(CHIP_BUILD)/gds.stamp: STAMP_WORDS = -t "$(CHIP_DIE) $(THREADS)" $(CHIP_BUILD)/6_final.def $(PART_LEF) $(PART_GDS) flow/chip/gds.py flow/chip/fill.py
$(CHIP_BUILD)/gds.stamp: $(CHIP_BUILD)/6_final.odb $(PART_GDS)
$(CHIP_BUILD)/6_final.gds: $(CHIP_BUILD)/gds.stamp
	{ time $(CHIP_KLAYOUT) -r flow/chip/gds.py -rd def_file=$(CHIP_BUILD)/6_final.def -rd part_lef=$(PART_LEF) \
	    -rd part_gds=$(PART_GDS) -rd gds_file=$(CHIP_BUILD)/6_merged.gds \
	  && $(CHIP_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	    -rd input=$(CHIP_BUILD)/6_merged.gds -rd output=$(CHIP_BUILD)/6_sealed.gds \
	  && $(CHIP_KLAYOUT) -r flow/chip/fill.py -rd input_file=$(CHIP_BUILD)/6_sealed.gds -rd gds_file=$@ \
	    -rd threads=$(THREADS); } \
	  2>&1 | tee $(CHIP_BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Check the filled GDS against the kit's density rules alone
# The deck takes about ten minutes on this die, so the target stands apart
# from chip.
CHIP_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: check_chip_density
check_chip_density: $(CHIP_BUILD)/6_final.gds
	rm -rf $(CHIP_BUILD)/density
	python3 $(CHIP_DRC) --path=$< --topcell=ecd_chip --density_only --density_thr=$(THREADS) \
	  --run_dir=$(CHIP_BUILD)/density 2>&1 | tee $(CHIP_BUILD)/density.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan targets of the placed chip
check_chip: $(CHIP_BUILD)/6_final.odb scripts/check_chip_floorplan.tcl
	CHECK_DB=$(CHIP_BUILD)/5_place.odb CHECK_FLOW=flow/chip CHECK_LIMITS=signoff/ecd_chip.limits.toml \
	  PART_LEF=$(PART_LEF) $(PNR_RUN) scripts/check_chip_floorplan.tcl 2>&1 | tee $(CHIP_BUILD)/check_chip_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(CHIP_BUILD)/%.png: $(CHIP_BUILD)/%.odb flow/chip/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(CHIP_BUILD)/$*.def IMAGE_FILE=$@ PART_LEF=$(PART_LEF) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/chip/image.tcl > $(CHIP_BUILD)/$*.image.log 2>&1

clean::
	rm -rf build/chip build/flow_chip
