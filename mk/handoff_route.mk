# Chip-level routing trial of the hand-off abstract

HANDOFF_ROUTE_LEF ?= $(HANDOFF_DIR)/stap.lef
HANDOFF_ROUTE_DIR ?= build/handoff_route

.PHONY: handoff-route-check handoff-route-check-faults

handoff-route-check:
	@python3 scripts/handoff_route_check.py --lef $(HANDOFF_ROUTE_LEF) --work $(HANDOFF_ROUTE_DIR) --threads $(THREADS)

# Each fault breaks a copy of the LEF in build/ and must end with exit status
# 1 and its own reason in the verdict.
handoff-route-check-faults:
	@failed=0; \
	for fault in pin_in_obstruction pin_overlap strap_without_via; do \
	  case $$fault in \
	    pin_in_obstruction) expect="no access point for m_det_data[0]" ;; \
	    pin_overlap) expect="router marker (m_det_data[0], m_det_last)" ;; \
	    strap_without_via) expect="1 strap without a via from TopMetal2 (VDD at x = 30.00 to 33.00" ;; \
	  esac; \
	  work=$(HANDOFF_ROUTE_DIR)_faults/$$fault; \
	  mkdir -p $(HANDOFF_ROUTE_DIR)_faults; \
	  echo "handoff-route-check-faults: $$fault, log $$work.log"; \
	  python3 scripts/handoff_route_check.py --lef $(HANDOFF_ROUTE_LEF) --work $$work --threads $(THREADS) \
	    --fault $$fault --fault-pin "m_det_data[0]" > $$work.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && tail -n 1 $$work.log | grep -qF "$$expect"; then \
	    echo "handoff-route-check-faults: $$fault caught: $$(tail -n 1 $$work.log)"; \
	  else \
	    echo "handoff-route-check-faults: $$fault NOT caught (exit $$status), see $$work.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
