# Timing with the metal fill in the parasitics
#
# The extraction that the flow and sign-off run reads no fill. Each level is
# extracted again with its fill as grounded metal and timed in both modes at
# slow and fast against sign-off's slack of every endpoint; the flat run then
# joins the two levels' SPEFs with the fill. Run after sign-off of both levels.

FILL_TIMING_WORK ?= build/fill_timing
FILL_TIMING_LEVELS ?= stap_tile stap
FILL_TIMING_JOBS ?= 4
FILL_TIMING_FAULT_LEVEL ?= stap_tile
FILL_FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C

.PHONY: fill-timing fill-timing-faults

# Every level and the flat run go ahead after a failure. The target then
# exits with the highest status, 1 for a timing miss and 2 for a broken run.
fill-timing:
	@worst=0; \
	for level in $(FILL_TIMING_LEVELS); do \
	  python3 scripts/fill_timing.py --level $$level --db build/$$level/6_final.odb \
	    --signoff build/signoff/$$level --work $(FILL_TIMING_WORK)/$$level --baseline \
	    --jobs $(FILL_TIMING_JOBS) --threads $(THREADS); \
	  status=$$?; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; \
	scripts/fill_timing_flat.sh --work $(FILL_TIMING_WORK) --threads $(THREADS) $(FILL_FLAT_CORNERS); \
	status=$$?; \
	if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	echo "fill_timing: verdicts"; \
	for level in $(FILL_TIMING_LEVELS); do cat $(FILL_TIMING_WORK)/$$level/verdict.txt; done; \
	cat $(FILL_TIMING_WORK)/flat/verdicts.txt; \
	exit $$worst

fill-timing-faults:
	@scripts/fill_timing_faults.sh --work $(FILL_TIMING_WORK)/faults --threads $(THREADS) \
	  $(FILL_TIMING_FAULT_LEVEL) $(FILL_TIMING_WORK)/$(FILL_TIMING_FAULT_LEVEL)
