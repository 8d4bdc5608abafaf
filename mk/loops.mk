# Loop latency simulation

LOOP_TESTS ?= workload small_blocks
LOOP_PLUSARGS ?=
LOOP_DELAYS ?= 0-17
LOOP_START_TESTS ?= commit clutter quiet guard0 det_stall framing resets

.PHONY: loop-latency loop-phases

# Both runs go ahead even when the first fails.
loop-latency:
	@status=0; \
	python3 tests/rotation/run_rotation.py --quick $(addprefix --plusarg ,$(LOOP_PLUSARGS)) || status=1; \
	python3 tests/loops/run_loops.py $(LOOP_TESTS) $(addprefix --plusarg ,$(LOOP_PLUSARGS)) || status=1; \
	exit $$status

# Sweep each line's start over the snapshot period by delaying its last sample,
# then check the start rule in the runs where lines wait or a commit waits.
loop-phases:
	python3 tests/loops/run_loops.py $(LOOP_TESTS) --last-delays $(LOOP_DELAYS) \
	  --start-tests $(LOOP_START_TESTS) $(addprefix --plusarg ,$(LOOP_PLUSARGS))
