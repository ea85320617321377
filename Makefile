# Garpike-ECD build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

STAMP := scripts/stamp

.PHONY: all part chip flow clean check_part FORCE
all: flow
flow: part chip

# Channel partition

PART_BUILD ?= build/part
PART_SOURCES ?= $(sort $(wildcard rtl/part/*.sv))
COMMON_SOURCES := $(filter %_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_COMMON_SOURCES := $(addprefix rtl/common/,ecd_pkg.sv ecd_bist_march.sv ecd_clock_gate.sv \
                         ecd_sram_256x32.sv ecd_sram_256x64.sv)
PART_SDC := sdc/ecd_part_func.sdc sdc/ecd_part_common.sdc
PART_FLOW_COMMON := $(filter-out flow/common/part_route.tcl flow/common/chip%,$(sort $(wildcard flow/common/*.tcl)))
PART_ROUTE_COMMON := flow/common/part_route.tcl
PART_ENV = BUILD_DIR=$(PART_BUILD) SDC_FILE=sdc/ecd_part_func.sdc
PART_VIEWS = $(foreach corner,slow typ fast,$(PART_BUILD)/ecd_part_$(corner).lib)

part: $(PART_BUILD)/6_final.gds $(PART_BUILD)/ecd_part.lef $(PART_VIEWS) \
      $(PART_BUILD)/5_place.png $(PART_BUILD)/6_final.png check_part

# Stage inputs are held by content: a stamp changes only when what it
# covers changes, so a newer date alone redoes nothing.
$(PART_BUILD)/%.stamp: FORCE
	@mkdir -p $(PART_BUILD)
	@$(STAMP) $@ $(STAMP_WORDS)

$(PART_BUILD)/1_synth.stamp: STAMP_WORDS = -t "$(THREADS)" $(PART_COMMON_SOURCES) $(PART_SOURCES) $(PART_SDC) tools/synth.tcl
$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.stamp
	printf '%s\n' $(PART_COMMON_SOURCES) $(PART_SOURCES) > $(PART_BUILD)/1_synth.f
	{ time $(SYNTH_RUN) ecd_part $@ $(PART_BUILD)/1_synth.f sdc/ecd_part_func.sdc; } 2>&1 | tee $(PART_BUILD)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# Name each layout stage, its input checkpoint, its script and further settings
define part_stage
$(PART_BUILD)/$(1).stamp: STAMP_WORDS = -t "$(THREADS) $(PART_WIDTH)" $(PART_BUILD)/$(2) flow/part/$(1).tcl $(PART_FLOW_COMMON) $(3) $(PART_SDC)
$(PART_BUILD)/$(1).stamp: $(PART_BUILD)/$(2)
$(PART_BUILD)/$(1).odb: $(PART_BUILD)/$(1).stamp
	{ time $(PART_ENV) $(PNR_RUN) flow/part/$(1).tcl; } 2>&1 | tee $(PART_BUILD)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call part_stage,2_floorplan,1_synth.v))
$(eval $(call part_stage,3_pdn,2_floorplan.odb))
$(eval $(call part_stage,4_scan,3_pdn.odb))
$(eval $(call part_stage,5_place,4_scan.odb))
$(eval $(call part_stage,6_1_cts,5_place.odb,$(PART_ROUTE_COMMON)))
$(eval $(call part_stage,6_2_route,6_1_cts.odb,$(PART_ROUTE_COMMON)))
$(eval $(call part_stage,6_final,6_2_route.odb,$(PART_ROUTE_COMMON)))

# Stream the final layout with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
$(PART_BUILD)/gds.stamp: STAMP_WORDS = $(PART_BUILD)/6_final.def flow/part/gds.py
$(PART_BUILD)/gds.stamp: $(PART_BUILD)/6_final.odb
$(PART_BUILD)/6_final.gds: $(PART_BUILD)/gds.stamp
	{ time $(KLAYOUT) -zz -r flow/part/gds.py -rd def_file=$(PART_BUILD)/6_final.def -rd gds_file=$@; } 2>&1 | tee $(PART_BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

# Write the chip's views of the routed partition, each in its own session
define part_view
$(PART_BUILD)/views_$(1).stamp: STAMP_WORDS = -t "$(THREADS) $(1)" $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.spef flow/part/views.tcl $(PART_FLOW_COMMON) $(PART_ROUTE_COMMON) $(PART_SDC)
$(PART_BUILD)/views_$(1).stamp: $(PART_BUILD)/6_final.odb
$(PART_BUILD)/$(2): $(PART_BUILD)/views_$(1).stamp
	{ time PART_VIEW=$(1) $(PART_ENV) $(PNR_RUN) flow/part/views.tcl; } 2>&1 | tee $(PART_BUILD)/views_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call part_view,lef,ecd_part.lef))
$(foreach corner,slow typ fast,$(eval $(call part_view,$(corner),ecd_part_$(corner).lib)))

check_part: $(PART_BUILD)/6_final.odb
	python3 scripts/check_part_floorplan.py $(PART_BUILD)/5_place.def 2>&1 | tee $(PART_BUILD)/check_part_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Draw a stage's DEF
OPENROAD ?= openroad
$(PART_BUILD)/%.png: $(PART_BUILD)/%.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PART_BUILD)/$*.def IMAGE_FILE=$@ $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/layout_image.tcl > $(PART_BUILD)/$*.image.log 2>&1

# Chip top
ifneq ($(wildcard flow/chip/chip.mk),)
include flow/chip/chip.mk
else
chip:
	@echo "chip: flow/chip/chip.mk is not there yet" >&2
	@false
endif

clean::
	rm -rf build/part build/flow_part build/flow_route

include flow/checks.mk
include flow/sim.mk
include flow/own_checks.mk
include flow/proofs.mk
include flow/power.mk
include flow/flat_timing.mk
include tools/equivalence.mk

# Small layout pictures for the documents
.PHONY: images
images: $(PART_BUILD)/6_final.png $(CHIP_BUILD)/6_final.png
	convert $(PART_BUILD)/6_final.png -resize 500x doc/images/ecd_part_route.png
	convert $(CHIP_BUILD)/6_final.png -resize 600x600 doc/images/ecd_chip_route.png

# Hand-off views of both levels
HANDOFF := build/handoff
.PHONY: handoff signoff
include flow/handoff.mk
handoff: $(HANDOFF)/MANIFEST

# Both levels to GDS, then the full sign-off of each level and the
# project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a release run
# SIGNOFF_JOBS sets the sign-off command's jobs apart from the flow's threads,
# which the layouts depend on, and OWN_RELEASE_JOBS runs that many own checks
# side by side. A failing sign-off run does not stop the own checks, and the
# target fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff: handoff
	status=0; \
	signoff run signoff/ecd_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ecd_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(HANDOFF)/reports; \
	for level in ecd_part ecd_chip; do \
	  cp build/signoff/$$level/report.json $(HANDOFF)/reports/$$level.signoff.json && \
	  mkdir -p $(HANDOFF)/reports/$$level.ir && cp build/signoff/$$level/ir/*.csv $(HANDOFF)/reports/$$level.ir/ || status=1; \
	done; \
	$(MAKE) own-checks-release 2>&1 | tee $(HANDOFF)/reports/own_checks.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	cp $(OWN_RELEASE_OUT)/verdicts.txt $(HANDOFF)/reports/own_checks.verdicts.txt || status=1; \
	[ $$status -eq 0 ] || echo "signoff: a sign-off run or an own check missed, see above"; \
	exit $$status

# The project's own checks of a release run
# Every check runs even after a miss, and the run ends with one verdict line
# each. A miss fails the target unless signoff/pending lists a key of that
# check. The chip's layout is made first, so that no check, with others
# beside it, starts a stage of its own.
.PHONY: own-checks-release
own-checks-release: $(CHIP_BUILD)/6_final.gds $(CHIP_BUILD)/6_final.png
	bash scripts/run_own_checks.sh --pending $(CHECK_PENDING) --out $(OWN_RELEASE_OUT) --jobs $(OWN_RELEASE_JOBS) \
	  $(OWN_RELEASE_CHECKS) -- $(MAKE) $(OWN_RELEASE_SETTINGS)
