# Flat timing of the chip with its partitions

FLAT_TIMING ?= build/flat_timing
FLAT_TIMING_CORNERS ?= slow typ fast
FLAT_TIMING_CHIP ?= $(CHIP_BUILD)
FLAT_TIMING_PART ?= $(PART_BUILD)
FLAT_TIMING_PENDING ?= signoff/pending

# flow reads each level's own extraction, signoff the files of the last
# sign-off runs in FLAT_TIMING_SIGNOFF
FLAT_TIMING_EXTRACTION ?= flow
FLAT_TIMING_SIGNOFF ?= build/signoff
FLAT_TIMING_SIGNOFF_CHIP ?= ecd_chip

# Release 1.0.1's slack, which the top keeps: setup at the slow corner and
# hold at every corner
FLAT_TIMING_SETUP_MARGIN ?= 0.236
FLAT_TIMING_HOLD_MARGIN ?= 0.083

# Split the threads between the corners, which run side by side
FLAT_TIMING_THREADS := $(shell echo $$(( $(THREADS) / $(words $(FLAT_TIMING_CORNERS)) > 0 ? $(THREADS) / $(words $(FLAT_TIMING_CORNERS)) : 1 )))

.PHONY: check-flat-timing check-flat-timing-signoff check-flat-timing-cases

# Time both levels' final netlists flat, one session for each corner
check-flat-timing: override THREADS := $(FLAT_TIMING_THREADS)
check-flat-timing:
	@mkdir -p $(FLAT_TIMING)
	@echo "flat timing: corners $(FLAT_TIMING_CORNERS), $(FLAT_TIMING_EXTRACTION) extraction, $(THREADS) threads each"
	set -o pipefail; status=0; pids=""; \
	for corner in $(FLAT_TIMING_CORNERS); do \
	  rm -f $(FLAT_TIMING)/$$corner/summary.rpt; \
	  { time FLAT_CORNER=$$corner FLAT_CHIP=$(FLAT_TIMING_CHIP) FLAT_PART=$(FLAT_TIMING_PART) \
	      FLAT_PENDING=$(FLAT_TIMING_PENDING) FLAT_OUT=$(FLAT_TIMING) FLAT_EXTRACTION=$(FLAT_TIMING_EXTRACTION) \
	      FLAT_SIGNOFF=$(FLAT_TIMING_SIGNOFF) FLAT_SIGNOFF_CHIP=$(FLAT_TIMING_SIGNOFF_CHIP) \
	      FLAT_SETUP_MARGIN=$(FLAT_TIMING_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(FLAT_TIMING_HOLD_MARGIN) $(PNR_RUN) scripts/flat_timing.tcl; } 2>&1 \
	    | tee $(FLAT_TIMING)/$$corner.log | grep --line-buffered -E '^(flat |pass: |FAIL: |Error|\[ERROR|real)' & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FLAT_TIMING_CORNERS); do \
	  echo "=== $$corner"; cat $(FLAT_TIMING)/$$corner/summary.rpt || status=1; \
	done; \
	exit $$status

# Time both levels flat on the sign-off command's extraction of the chip
check-flat-timing-signoff:
	$(MAKE) check-flat-timing FLAT_TIMING_EXTRACTION=signoff FLAT_TIMING=build/flat_timing_signoff

# See the flat timing fail on its bad inputs
check-flat-timing-cases:
	PNR_RUN='$(PNR_RUN)' bash tests/cases/flat_timing.sh
