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
