# Hand-off views of both levels

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func bist shift
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),sdc/ecd_part_$(mode).sdc sdc/ecd_chip_$(mode).sdc) \
               sdc/ecd_part_common.sdc sdc/ecd_chip_mission.sdc sdc/ecd_chip_board.sdc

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
CHIP_VIEW_ENV = CHIP_RESULTS=$(CHIP_BUILD) PART_LEF=$(PART_LEF) CHIP_SDC=$(CHIP_SDC)

define chip_view
$(CHIP_BUILD)/views_$(1).stamp: STAMP_WORDS = -t "$(1)" $(CHIP_BUILD)/6_final.odb $(PART_LEF) $(3) flow/chip/views.tcl $(CHIP_SDC_FILES)
$(CHIP_BUILD)/views_$(1).stamp: $(CHIP_BUILD)/6_final.odb $(PART_LEF) $(3)
$(2): private THREADS = $(HANDOFF_THREADS)
$(2) &: $(CHIP_BUILD)/views_$(1).stamp
	{ time CHIP_VIEW=$(1) PART_VIEW_LIB=$(3) $(CHIP_VIEW_ENV) $$(PNR_RUN) flow/chip/views.tcl; } 2>&1 | tee $(CHIP_BUILD)/views_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call chip_view,lef,$(CHIP_BUILD)/ecd_chip.lef $(CHIP_BUILD)/ecd_chip_pads.csv $(CHIP_BUILD)/ecd_part_pins.csv))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call chip_view,$(corner), \
  $(CHIP_BUILD)/ecd_chip_$(corner).lib $(CHIP_BUILD)/ecd_chip_$(corner).spef,$(PART_BUILD)/ecd_part_$(corner).lib)))

# Copy each build file under its hand-off name
HANDOFF_FILES :=
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $(HANDOFF)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,ecd_part.gds,$(PART_BUILD)/6_final.gds))
$(eval $(call handoff_copy,ecd_part.lef,$(PART_BUILD)/ecd_part.lef))
$(eval $(call handoff_copy,ecd_part.v,$(PART_BUILD)/6_final.v))
$(eval $(call handoff_copy,ecd_part_pins.csv,$(CHIP_BUILD)/ecd_part_pins.csv))
$(eval $(call handoff_copy,ecd_chip.gds,$(CHIP_BUILD)/6_final.gds))
$(eval $(call handoff_copy,ecd_chip.lef,$(CHIP_BUILD)/ecd_chip.lef))
$(eval $(call handoff_copy,ecd_chip.v,$(CHIP_BUILD)/6_final.v))
$(eval $(call handoff_copy,ecd_chip_pads.csv,$(CHIP_BUILD)/ecd_chip_pads.csv))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,ecd_part_$(corner).lib,$(PART_BUILD)/ecd_part_$(corner).lib)) \
  $(eval $(call handoff_copy,ecd_part_$(corner).spef,$(PART_BUILD)/spef_$(corner)/ecd_part.$(corner).spef)) \
  $(eval $(call handoff_copy,ecd_chip_$(corner).lib,$(CHIP_BUILD)/ecd_chip_$(corner).lib)) \
  $(eval $(call handoff_copy,ecd_chip_$(corner).spef,$(CHIP_BUILD)/ecd_chip_$(corner).spef)))
$(foreach sdc,$(HANDOFF_SDC),$(eval $(call handoff_copy,$(notdir $(sdc)),$(sdc))))

# List every file with its size, digest and the commit of the tree
# The list is checked on every run, since the tree can change while the
# files stay as they are.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/manifest.py FORCE
	python3 scripts/manifest.py $@ $(HANDOFF_FILES)

clean::
	rm -rf $(HANDOFF)
