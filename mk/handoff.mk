# Hand-off views of the top

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_CHECK_DIR ?= build/handoff_check

.PHONY: handoff handoff-check handoff-check-faults

handoff: stap-gds
	@scripts/handoff.sh --run $(HANDOFF_RUN) --threads $(THREADS) --logs build/handoff_logs $(HANDOFF_DIR)

# integrator's timing of the views against sign-off's port slacks
handoff-check:
	@python3 scripts/handoff_check.py --threads $(THREADS) --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR) \
	  $(if $(HANDOFF_DRIVER),--driver $(HANDOFF_DRIVER))

# The faults take the reference slacks of the last handoff-check, and each
# must end with exit status 1 and the port that it breaks in the verdict.
handoff-check-faults:
	@failed=0; \
	for fault in broken_arc:s_echo_data missing_arc:m_det_data; do \
	  name=$${fault%%:*}; port=$${fault#*:}; work=$(HANDOFF_CHECK_DIR)/faults/$$name; \
	  mkdir -p $$work; \
	  python3 scripts/handoff_check.py --threads $(THREADS) --handoff $(HANDOFF_DIR) --work $$work \
	    --reference $(HANDOFF_CHECK_DIR) --fault $$name > $$work/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && tail -n 1 $$work/check.log | grep -qF "$$port[0]"; then \
	    echo "handoff-check-faults: $$name caught: $$(tail -n 1 $$work/check.log)"; \
	  else \
	    echo "handoff-check-faults: $$name NOT caught (exit $$status), see $$work/check.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
