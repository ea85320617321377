# Tool commands

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Run a layout script, given as the last word
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# Options of the chip's repair on the global routes that only laypnr has:
# rebuild no cones of logic
CHIP_ROUTE_REPAIR_OPTIONS = -skip_remap

# Options of the chip's repair on the routed wires that only laypnr has:
# change a few cells at a time, each timed
CHIP_ECO_REPAIR_OPTIONS = -few_cells

# Run synthesis: TOP NETLIST FILELIST SDC [BLACKBOX ...]
SYNTH_RUN = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# Run a simulation: source files and options follow
SIM_RUN = $(POPPY) sim

# Run an equivalence job: the job file follows
EQ_RUN = $(EQCHECK) --config

# Run a simulation on the kit's SRAM models without timing: sources and options follow
SIM_KIT_RUN = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) +define+FUNCTIONAL

# The same on a gate netlist, with the cells' specify blocks off
SIM_GATE_RUN = $(SIM_KIT_RUN) -nospecify

# Build a bench that writes SAIF, on the kit's SRAM models without timing:
# sources, --top-module and -Mdir follow, and the bench runs as DIR/V<top>
SIM_SAIF_BUILD = $(POPPY) verilate --binary --timing --trace-saif --trace-underscore +define+FUNCTIONAL \
                 -j $(THREADS) --build-jobs $(THREADS)
