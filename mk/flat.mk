# Flat timing

FLAT_TOP ?= build/signoff/stap
FLAT_TILE ?= build/signoff/stap_tile
FLAT_WORK ?= build/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_FAULT_MODE ?= func
FLAT_FAULT_CORNER ?= slow_1p08V_125C

.PHONY: flat-timing flat-timing-faults

# Every mode and corner runs even after a failure. The target then exits with
# the highest status, 1 for a timing miss and 2 for a broken run.
flat-timing:
	@worst=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    scripts/flat_timing.sh --work $(FLAT_WORK) --threads $(THREADS) $(FLAT_TOP) $(FLAT_TILE) $$mode $$corner; \
	    status=$$?; \
	    if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	  done; \
	done; \
	echo "flat_timing: verdicts"; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    cat $(FLAT_WORK)/$$mode/$$corner/verdict.txt; \
	  done; \
	done; \
	exit $$worst

flat-timing-faults:
	@scripts/flat_timing_faults.sh --work $(FLAT_WORK)/faults --threads $(THREADS) \
	  $(FLAT_TOP) $(FLAT_TILE) $(FLAT_FAULT_MODE) $(FLAT_FAULT_CORNER)
