# Suppressor implementation flow

BLOCKS := stap_tile stap
export TMPDIR := /tmp
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/tapcell.tcl /opt/signoff/sdc.tcl
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# tools, pinned to four threads
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
YOSYS := yosys -q -c
TOOLS := $(shell yosys -V) openroad-$(shell openroad -version)
STAGE = python3 scripts/run_stage.py $(1) $(2) --setup flow/$(1)/setup.tcl --settings "$(TOOLS)"

# RTL of a block, from the design description that its sign-off names
rtl_files = $(shell python3 -c "import json, tomllib; \
  design = tomllib.load(open('signoff/$(1).toml', 'rb'))['design']; \
  print(' '.join(json.load(open(design))['files']))" 2>/dev/null)
LIB_TCL := flow/lib/common.tcl flow/lib/report.tcl flow/lib/checks.tcl

# most advanced database of a block
latest_db = $$$$(for db in build/$(1)/6_final.odb build/$(1)/5_route.odb build/$(1)/4_cts.odb build/$(1)/4_place.odb; do \
  if [ -f $$$$db ]; then echo $$$$db; break; fi; done)

.PHONY: ci help $(foreach b,$(BLOCKS),$(b)-synth $(b)-floorplan $(b)-pdn $(b)-global-place $(b)-place \
  $(b)-views check-floorplan-$(b) early-$(b) quick-$(b) clean-$(b))

help:
	@echo "targets for each block B in $(BLOCKS):"
	@echo "  B-synth B-floorplan B-pdn B-global-place B-place   flow stages, outputs in build/B"
	@echo "  B-views            abstract LEF and Liberty at $(VIEW_CORNERS)"
	@echo "  check-floorplan-B  floorplan and scan targets on the placed database"
	@echo "  early-B            early sign-off on the placed database"
	@echo "  ci                 everything that CI runs"

define block_rules
RTL_$(1) ?= $$(call rtl_files,$(1))

$(1)-synth:
	@$$(call STAGE,$(1),synth) --outputs build/$(1)/1_synth.v \
	  --inputs $$(RTL_$(1)) flow/lib/synth.tcl $(FLOW_HOME)/scripts/abc_area.script $(KIT_FILES) \
	  -- env RTL_FILES="$$(RTL_$(1))" $(YOSYS) flow/lib/synth.tcl

$(1)-floorplan: $(1)-synth
	@$$(call STAGE,$(1),floorplan) --outputs build/$(1)/2_floorplan.odb \
	  --inputs build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $(OPENROAD) flow/lib/floorplan.tcl

$(1)-pdn: $(1)-floorplan
	@$$(call STAGE,$(1),pdn) --outputs build/$(1)/3_pdn.odb \
	  --inputs build/$(1)/2_floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $(OPENROAD) flow/lib/pdn.tcl

$(1)-global-place: $(1)-pdn
	@$$(call STAGE,$(1),global_place) --outputs build/$(1)/4_1_gpl.odb \
	  --inputs build/$(1)/3_pdn.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/ties.tcl \
	    $$(wildcard flow/$(1)/scan.tcl) $(LIB_TCL) $(KIT_FILES) \
	  -- $(OPENROAD) flow/lib/global_place.tcl

$(1)-place: $(1)-global-place
	@$$(call STAGE,$(1),place) --outputs build/$(1)/4_place.odb \
	  --inputs build/$(1)/4_1_gpl.odb flow/lib/place.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $(OPENROAD) flow/lib/place.tcl

$(1)-views: $(1)-place
	@db=$(call latest_db,$(1)); \
	$$(call STAGE,$(1),abstract) --outputs build/$(1)/$(1).lef \
	  --inputs $$$$db flow/lib/abstract.tcl $(LIB_TCL) \
	  -- env VIEW_DB=$$$$db $(OPENROAD) flow/lib/abstract.tcl && \
	for corner in $(VIEW_CORNERS); do \
	  $$(call STAGE,$(1),views_$$$$corner) --outputs build/$(1)/$(1)_$$$${corner%%_*}.lib \
	    --inputs $$$$db flow/lib/views.tcl $(LIB_TCL) $(PLATFORM_DIR)/lib/sg13g2_stdcell_$$$$corner.lib \
	    -- env VIEW_DB=$$$$db VIEW_CORNER=$$$$corner $(OPENROAD) flow/lib/views.tcl || exit 1; \
	done

check-floorplan-$(1): $(1)-place
	@BLOCK=$(1) $(OPENROAD) scripts/check_floorplan.tcl

early-$(1): $(1)-place
	signoff run signoff/$(1).toml --early build/$(1)/4_place.odb --out build/signoff/$(1).early

quick-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).quick

clean-$(1):
	rm -rf build/$(1)
endef
$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# the top reads the tile's views
stap-synth: stap_tile-views

# continuous integration
ci: stap_tile-place check-floorplan-stap_tile early-stap_tile quick-stap_tile stap-place check-floorplan-stap early-stap quick-stap
