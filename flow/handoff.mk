# Hand-off views of both levels

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift

# The views take a thread count of their own, so that a finished build can be
# handed off on fewer threads. The stages' stamps hold THREADS, and a new
# value there would redo the whole flow.
HANDOFF_THREADS := $(THREADS)

# Extract the partition at each corner, each in its own session
define part_spef
$(PART_BUILD)/spef_$(1).stamp: STAMP_WORDS = -t "$(1)" $(PART_BUILD)/6_final.odb flow/part/spef.tcl $(PART_FLOW_COMMON) $(PART_ROUTE_COMMON) $(PART_SDC)
$(PART_BUILD)/spef_$(1).stamp: $(PART_BUILD)/6_final.odb
$(PART_BUILD)/spef_$(1)/ecd_part.$(1).spef: private THREADS = $(HANDOFF_THREADS)
$(PART_BUILD)/spef_$(1)/ecd_part.$(1).spef: $(PART_BUILD)/spef_$(1).stamp
	{ time PART_CORNER=$(1) $(PART_ENV) $$(PNR_RUN) flow/part/spef.tcl; } 2>&1 | tee $(PART_BUILD)/spef_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call part_spef,$(corner))))

# Write the chip's abstract, and its parasitics and timing model at each
# corner, each in its own session
# The abstract's session also lists the pads and the partition's pins.
HANDOFF_CHIP_BUILD ?= $(CHIP_BUILD)
CHIP_VIEW_ENV = CHIP_RESULTS=$(HANDOFF_CHIP_BUILD) PART_LEF=$(PART_LEF) CHIP_SDC=$(CHIP_SDC)

define chip_view
$(HANDOFF_CHIP_BUILD)/views_$(1).stamp: STAMP_WORDS = -t "$(1)" $(HANDOFF_CHIP_BUILD)/6_final.odb $(PART_LEF) $(3) flow/chip/views.tcl flow/common/chip_extract.tcl $(CHIP_SDC_FILES)
$(HANDOFF_CHIP_BUILD)/views_$(1).stamp: $(HANDOFF_CHIP_BUILD)/6_final.odb $(PART_LEF) $(3)
$(2): private THREADS = $(HANDOFF_THREADS)
$(2) &: $(HANDOFF_CHIP_BUILD)/views_$(1).stamp
	{ time CHIP_VIEW=$(1) PART_VIEW_LIB=$(3) $(CHIP_VIEW_ENV) $$(PNR_RUN) flow/chip/views.tcl; } 2>&1 | tee $(HANDOFF_CHIP_BUILD)/views_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call chip_view,lef,$(HANDOFF_CHIP_BUILD)/ecd_chip.lef $(HANDOFF_CHIP_BUILD)/ecd_chip_pads.csv $(HANDOFF_CHIP_BUILD)/ecd_part_pins.csv))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call chip_view,$(corner), \
  $(HANDOFF_CHIP_BUILD)/ecd_chip_$(corner).lib $(HANDOFF_CHIP_BUILD)/ecd_chip_$(corner).spef,$(PART_BUILD)/ecd_part_$(corner).lib)))

# Copy each build file under its hand-off name, and note the database that
# it was written from
HANDOFF_FILES :=
HANDOFF_SOURCES :=
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_SOURCES += $(HANDOFF)/$(1)=$(3)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $(HANDOFF)
	cp $(2) $$@
endef

PART_DB := $(PART_BUILD)/6_final.odb
CHIP_DB := $(HANDOFF_CHIP_BUILD)/6_final.odb
$(eval $(call handoff_copy,ecd_part.gds,$(PART_BUILD)/6_final.gds,$(PART_DB)))
$(eval $(call handoff_copy,ecd_part.lef,$(PART_BUILD)/ecd_part.lef,$(PART_DB)))
$(eval $(call handoff_copy,ecd_part.v,$(PART_BUILD)/6_final.v,$(PART_DB)))
$(eval $(call handoff_copy,ecd_part_pins.csv,$(HANDOFF_CHIP_BUILD)/ecd_part_pins.csv,$(CHIP_DB)))
$(eval $(call handoff_copy,ecd_chip.gds,$(HANDOFF_CHIP_BUILD)/6_final.gds,$(CHIP_DB)))
$(eval $(call handoff_copy,ecd_chip.lef,$(HANDOFF_CHIP_BUILD)/ecd_chip.lef,$(CHIP_DB)))
$(eval $(call handoff_copy,ecd_chip.v,$(HANDOFF_CHIP_BUILD)/6_final.v,$(CHIP_DB)))
$(eval $(call handoff_copy,ecd_chip_pads.csv,$(HANDOFF_CHIP_BUILD)/ecd_chip_pads.csv,$(CHIP_DB)))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,ecd_part_$(corner).lib,$(PART_BUILD)/ecd_part_$(corner).lib,$(PART_DB))) \
  $(eval $(call handoff_copy,ecd_part_$(corner).spef,$(PART_BUILD)/spef_$(corner)/ecd_part.$(corner).spef,$(PART_DB))) \
  $(eval $(call handoff_copy,ecd_chip_$(corner).lib,$(HANDOFF_CHIP_BUILD)/ecd_chip_$(corner).lib,$(CHIP_DB))) \
  $(eval $(call handoff_copy,ecd_chip_$(corner).spef,$(HANDOFF_CHIP_BUILD)/ecd_chip_$(corner).spef,$(CHIP_DB))))

# Kit views of each corner, as the hand-off is read
# These are the views that sign-off reads: the flow platform's cells, and the
# kit's SRAMs and pads. The platform's SRAM views state the read-data pins'
# capacitance limit in the wrong unit, and its pad views stop the open timer
# with a crash.
STA ?= sta
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_CELLS_slow := slow_1p08V_125C
HANDOFF_CELLS_typ := typ_1p20V_25C
HANDOFF_CELLS_fast := fast_1p32V_m40C
HANDOFF_SRAMS_slow := slow_1p08V_125C
HANDOFF_SRAMS_typ := typ_1p20V_25C
HANDOFF_SRAMS_fast := fast_1p32V_m55C
HANDOFF_PADS_slow := slow_1p08V_3p0V_125C
HANDOFF_PADS_typ := typ_1p2V_3p3V_25C
HANDOFF_PADS_fast := fast_1p32V_3p6V_m40C
handoff_cells = $(HANDOFF_PLATFORM)/sg13g2_stdcell_$(HANDOFF_CELLS_$(1)).lib
handoff_sram = $(HANDOFF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(2)_c2_bm_bist_$(HANDOFF_SRAMS_$(1)).lib

# Liberty files of a level at a corner, with the partition's own for the chip
handoff_libs_ecd_part = $(call handoff_cells,$(1)) $(call handoff_sram,$(1),256x32) $(call handoff_sram,$(1),256x64)
handoff_libs_ecd_chip = $(call handoff_cells,$(1)) $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(HANDOFF_PADS_$(1)).lib \
                        $(call handoff_sram,$(1),64x64) $(HANDOFF)/ecd_part_$(1).lib
handoff_libs_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))")

# Write each mode's constraints from the project's, for the hand-off netlist
# The partition's constraints source the sign-off command's helper, which
# picks the register that their port budgets count from, so the helper is an
# input of the partition's files too.
HANDOFF_SDC_ecd_part = sdc/ecd_part_$(1).sdc sdc/ecd_part_common.sdc /opt/signoff/sdc.tcl
HANDOFF_SDC_ecd_chip = $(CHIP_SDC_FILES)

define handoff_sdc
$(2)/handoff_sdc_$(3).stamp: STAMP_WORDS = -t "$(3)" $(HANDOFF)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef $(call handoff_libs_$(1),$(corner))) \
  $(call HANDOFF_SDC_$(1),$(3)) flow/handoff_sdc.tcl
$(2)/handoff_sdc_$(3).stamp: $(HANDOFF)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef $(filter $(HANDOFF)/%,$(call handoff_libs_$(1),$(corner))))
$(2)/handoff_sdc/$(1)_$(3).sdc: $(2)/handoff_sdc_$(3).stamp
	@mkdir -p $(2)/handoff_sdc
	{ time for phase in write readback; do \
	    HANDOFF_PHASE=$$$$phase HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_DIR=$(HANDOFF) \
	      HANDOFF_PROJECT_SDC=sdc/$(1)_$(3).sdc HANDOFF_SDC_OUT=$$@ $(call handoff_libs_env,$(1)) \
	      $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl || exit 1; \
	  done; } 2>&1 | tee $(2)/handoff_sdc/$(1)_$(3).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,ecd_part,$(PART_BUILD),$(mode))) \
  $(eval $(call handoff_copy,ecd_part_$(mode).sdc,$(PART_BUILD)/handoff_sdc/ecd_part_$(mode).sdc,$(PART_DB))) \
  $(eval $(call handoff_sdc,ecd_chip,$(HANDOFF_CHIP_BUILD),$(mode))) \
  $(eval $(call handoff_copy,ecd_chip_$(mode).sdc,$(HANDOFF_CHIP_BUILD)/handoff_sdc/ecd_chip_$(mode).sdc,$(CHIP_DB))))

# List every file with its size, digest, the database it comes from and the
# commit of the tree
# The list is checked on every run, since the tree can change while the
# files stay as they are. Earlier hand-offs copied the project's shared
# constraint files, which source the sign-off command's helper, and release
# 1.1 put its ECO'd chip beside the released one, so those files are removed
# to keep them from being taken with the folder.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(PART_DB) $(CHIP_DB) scripts/manifest.py FORCE
	rm -f $(addprefix $(HANDOFF)/,ecd_part_common.sdc ecd_chip_mission.sdc ecd_chip_board.sdc \
	  ecd_chip_eco.gds ecd_chip_eco.v ecd_chip_eco.spef)
	python3 scripts/manifest.py $@ $(HANDOFF_SOURCES)

# Time every level, mode and corner of the hand-off with its own constraints
# and with the project's, in plain timer sessions
HANDOFF_SDC_CHECK ?= build/handoff_sdc_check
HANDOFF_CHECK_ENV = STA='$(STA)' THREADS=$(HANDOFF_THREADS) \
  $(foreach level,ecd_part ecd_chip,$(foreach corner,$(HANDOFF_CORNERS), \
    HANDOFF_LIBS_$(level)_$(corner)="$(call handoff_libs_$(level),$(corner))"))

.PHONY: check-handoff-sdc check-handoff-sdc-cases
check-handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_CHECK)
	{ time $(HANDOFF_CHECK_ENV) python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --out $(HANDOFF_SDC_CHECK); } \
	  2>&1 | tee $(HANDOFF_SDC_CHECK)/check.log; test $${PIPESTATUS[0]} -eq 0

# See the check fail on its bad inputs
check-handoff-sdc-cases:
	$(HANDOFF_CHECK_ENV) HANDOFF=$(HANDOFF) HANDOFF_SDC_CHECK=$(HANDOFF_SDC_CHECK) bash scripts/check_handoff_sdc_cases.sh

clean::
	rm -rf $(HANDOFF)

# Hold the chip's abstract and timing models to its netlist, die and corners
# The sign-off command judges a block's abstract and models at the level that
# places it, and no level places the chip.
CHIP_VIEWS_DEF ?= $(HANDOFF_CHIP_BUILD)/6_final.def
.PHONY: check-chip-views check-chip-views-cases
check-chip-views:
	python3 scripts/check_chip_views.py --netlist $(HANDOFF)/ecd_chip.v --def $(CHIP_VIEWS_DEF) --lef $(HANDOFF)/ecd_chip.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF)/ecd_chip_$(corner).lib)

# See the check fail on its bad inputs
check-chip-views-cases:
	HANDOFF=$(HANDOFF) CHIP_VIEWS_DEF=$(CHIP_VIEWS_DEF) bash tests/cases/chip_views.sh
