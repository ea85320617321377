# Equivalence of the last netlists with the RTL

EQ_BUILD ?= build/eq
EQ_TRY ?= build/eq_try
EQ_PART_NETLIST ?= $(PART_BUILD)/6_final.v
EQ_CHIP_NETLIST ?= $(firstword $(wildcard $(CHIP_BUILD)/6_final.v $(CHIP_BUILD)/5_place.v) $(CHIP_BUILD)/6_final.v)
EQ_PART_DESIGN ?= designs/ecd_part.json
EQ_CHIP_DESIGN ?= designs/ecd_chip.json
EQ_PART_BUDGET ?= 900
EQ_CHIP_BUDGET ?= 1800
EQ_PREPARE = python3 tools/eq/prepare.py --gatesyn '$(GATESYN)' --threads $(THREADS)

# Run the job in FOLDER and keep its output: FOLDER EXPECTED-EXIT
# The checker refuses a path through a symbolic link, and build/ may be one,
# so the folder is entered by its physical path. The thread count goes in the
# job file, because this checker takes no option ahead of --config.
define eq_job
cd -P $(1) && { time $(EQCHECK) --config job.yaml; } > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log; grep -h '^real' run.log; \
  echo "eq: $(1): exit $$status, $(2) wanted"; test $$status -eq $(2)
endef

# Synthesize again with the stages kept: TOP FOLDER SOURCES SDC [BLACKBOX [ENVIRONMENT]]
# The netlist is compared with the flow's, so a stale layout shows up here.
define eq_stages
mkdir -p $(2)
printf '%s\n' $(3) > $(2)/synth.f
$(6) SYNTH_STAGES=$(2)/stages $(SYNTH_RUN) $(1) $(2)/1_synth.v $(2)/synth.f $(4) $(5) > $(2)/synth.log 2>&1
endef

.PHONY: eq-part eq-chip eq-cases eq-part-stages eq-chip-stages

# Synthesize each level again for its stages
eq-part-stages:
	rm -rf $(EQ_BUILD)/part/synth
	$(call eq_stages,ecd_part,$(EQ_BUILD)/part/synth,$(PART_COMMON_SOURCES) $(PART_SOURCES),sdc/ecd_part_func.sdc)
	cmp -s $(EQ_BUILD)/part/synth/1_synth.v $(PART_BUILD)/1_synth.v \
	  && echo "eq: stages come from the netlist that went into layout" \
	  || echo "eq: synthesis now gives another netlist than $(PART_BUILD)/1_synth.v"

eq-chip-stages:
	rm -rf $(EQ_BUILD)/chip/synth
	$(call eq_stages,ecd_chip,$(EQ_BUILD)/chip/synth,$(CHIP_SOURCES),$(CHIP_SDC),ecd_part,SYNTH_EXTRA_LIBS=$(CHIP_IO_LIB))
	cmp -s $(EQ_BUILD)/chip/synth/1_synth.v $(CHIP_BUILD)/1_synth.v \
	  && echo "eq: stages come from the netlist that went into layout" \
	  || echo "eq: synthesis now gives another netlist than $(CHIP_BUILD)/1_synth.v"

# Prove the routed partition
eq-part: eq-part-stages $(PART_BUILD)/6_final.odb
	$(EQ_PREPARE) part --design $(EQ_PART_DESIGN) --netlist $(EQ_PART_NETLIST) \
	  --stages $(EQ_BUILD)/part/synth/stages --folder $(EQ_BUILD)/part/job --budget $(EQ_PART_BUDGET)
	$(call eq_job,$(EQ_BUILD)/part/job,0)

# Prove the chip's last netlist
eq-chip: eq-chip-stages
	@test -f $(EQ_CHIP_NETLIST) || { echo "eq: no chip netlist, neither $(CHIP_BUILD)/6_final.v nor $(CHIP_BUILD)/5_place.v" >&2; false; }
	$(EQ_PREPARE) chip --design $(EQ_CHIP_DESIGN) --netlist $(EQ_CHIP_NETLIST) \
	  --stages $(EQ_BUILD)/chip/synth/stages --folder $(EQ_BUILD)/chip/job --budget $(EQ_CHIP_BUDGET)
	$(call eq_job,$(EQ_BUILD)/chip/job,0)

# See each check fail on a netlist with one gate swapped
eq-cases: eq-part-stages eq-chip-stages
	$(EQ_PREPARE) part --design $(EQ_PART_DESIGN) --netlist $(EQ_PART_NETLIST) --swap-gate \
	  --stages $(EQ_BUILD)/part/synth/stages --folder $(EQ_TRY)/part_swapped --budget $(EQ_PART_BUDGET)
	$(call eq_job,$(EQ_TRY)/part_swapped,1)
	@test -f $(EQ_CHIP_NETLIST) || { echo "eq: no chip netlist, neither $(CHIP_BUILD)/6_final.v nor $(CHIP_BUILD)/5_place.v" >&2; false; }
	$(EQ_PREPARE) chip --design $(EQ_CHIP_DESIGN) --netlist $(EQ_CHIP_NETLIST) --swap-gate \
	  --stages $(EQ_BUILD)/chip/synth/stages --folder $(EQ_TRY)/chip_swapped --budget $(EQ_CHIP_BUDGET)
	$(call eq_job,$(EQ_TRY)/chip_swapped,1)

clean::
	rm -rf $(EQ_BUILD) $(EQ_TRY)
