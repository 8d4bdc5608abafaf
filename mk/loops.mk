# Loop latency simulation

LOOP_TESTS ?= workload small_blocks
LOOP_PLUSARGS ?=

.PHONY: loop-latency

# Both runs go ahead even when the first fails.
loop-latency:
	@status=0; \
	python3 tests/rotation/run_rotation.py --quick $(addprefix --plusarg ,$(LOOP_PLUSARGS)) || status=1; \
	python3 tests/loops/run_loops.py $(LOOP_TESTS) $(addprefix --plusarg ,$(LOOP_PLUSARGS)) || status=1; \
	exit $$status
