# Hand-off views of the top

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unnamed

.PHONY: handoff

handoff: stap-gds
	@scripts/handoff.sh --run $(HANDOFF_RUN) --threads $(THREADS) --logs build/handoff_logs $(HANDOFF_DIR)

