# The kit's extra DRC rules on the top

DRC_EXTRA_OUT ?= build/signoff/stap.extra
DRC_EXTRA_SOURCE ?= signoff/stap.toml
DRC_EXTRA_CONFIG := build/drc_extra/stap.toml

.PHONY: drc-extra

# run sign-off's drc with the extra rules turned on
# The configuration differs from signoff/stap.toml only in extra_rules. The
# latch-up rules alone took 5.3 hours on the top, so run it in the background.
drc-extra: stap-gds
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	@sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_EXTRA_SOURCE) > $(DRC_EXTRA_CONFIG)
	@if [ "$$(diff $(DRC_EXTRA_SOURCE) $(DRC_EXTRA_CONFIG) | grep -c '^[<>]')" != 2 ]; then \
	  echo "drc-extra: $(DRC_EXTRA_SOURCE) has no line 'extra_rules = false' to turn on"; exit 2; fi
	@echo "drc-extra: $(DRC_EXTRA_CONFIG) turns on the extra rules, output in $(DRC_EXTRA_OUT)"
	$(SIGNOFF) $(DRC_EXTRA_CONFIG) --only drc --out $(DRC_EXTRA_OUT)

DRC_BAND_GDS := $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/stap.toml', 'rb'))['files']['gds'])")

.PHONY: drc-extra-band drc-extra-band-faults

# judge the extra rules' minimum-area markers at the tiles' edges again on the
# delivered GDS, where each tile is whole (scripts/drc_band_check.py says why)
drc-extra-band:
	@mkdir -p build/drc_extra
	@status=0; $(or $(PYTHON_EXE),python3) scripts/drc_band_check.py --run $(DRC_EXTRA_OUT) --gds $(DRC_BAND_GDS) \
	  --json build/drc_extra/band.json > build/drc_extra/band.log 2>&1 || status=$$?; \
	grep -v '^Warning' build/drc_extra/band.log; exit $$status

# each fault must end with exit status 1
drc-extra-band-faults:
	@mkdir -p build/drc_extra
	@failed=0; \
	for fault in outside small_polygon; do \
	  status=0; $(or $(PYTHON_EXE),python3) scripts/drc_band_check.py --run $(DRC_EXTRA_OUT) --gds $(DRC_BAND_GDS) \
	    --fault $$fault > build/drc_extra/fault_$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "drc-extra-band-faults: $$fault caught: $$(grep -m1 'FAIL' build/drc_extra/fault_$$fault.log)"; \
	  else echo "drc-extra-band-faults: $$fault NOT caught (exit $$status), see build/drc_extra/fault_$$fault.log"; failed=1; fi; \
	done; \
	exit $$failed
