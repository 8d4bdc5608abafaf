# Suppressor implementation flow

BLOCKS := stap_tile stap
export TMPDIR := /tmp
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/tapcell.tcl /opt/signoff/sdc.tcl
# the kit's fill rules, which scripts/fill_rules.py reads
FILL_DECKS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/,sg13g2_tech_default.json sg13g2_maximal.drc)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the extracted parasitics of a stage, one SPEF a corner
corner_spefs = $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(2).$(corner).spef)

# tools
# Every OpenROAD run takes THREADS threads, or THREADS_B for block B, since
# a stage repeats exactly only at a fixed count. Yosys and ABC run on one.
THREADS ?= 4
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

SIGNOFF := signoff run -j $(THREADS)
# SIGNOFF_FLAGS=--record makes the whole runs of signoff-B renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: ci signoff help signoff-lock design-files model-tests \
  $(foreach b,$(BLOCKS),$(b)-synth $(b)-floorplan $(b)-pdn $(b)-global-place $(b)-place $(b)-cts $(b)-groute $(b)-route $(b)-route-fix $(b)-eco $(b)-final $(b)-gds \
  $(b)-views check-floorplan-$(b) check-faults-$(b) early-$(b) early-synth-$(b) quick-$(b) mutants-$(b) coverage-$(b) signoff-$(b) clean-$(b)) \
  check-floorplan-faults-stap

help:
	@echo "targets for each block B in $(BLOCKS):"
	@echo "  B-synth B-floorplan B-pdn B-global-place B-place B-cts B-groute B-route B-final B-gds"
	@echo "                     flow stages, outputs in build/B"
	@echo "  B-views            abstract LEF and Liberty at $(VIEW_CORNERS)"
	@echo "  check-floorplan-B  floorplan and scan targets on the placed database"
	@echo "  check-faults-B     stage checks on broken copies of a database"
	@echo "  check-floorplan-faults-stap  floorplan check on a flipped SRAM and a wide tile channel"
	@echo "  early-B            early sign-off on the placed database"
	@echo "  early-synth-B      early sign-off on the synthesized netlist"
	@echo "  quick-B            sign-off of lock, design and bench"
	@echo "  mutants-B          sign-off of the bench's mutants"
	@echo "  coverage-B         sign-off of the bench's line and branch coverage"
	@echo "  signoff-B          whole sign-off run of one level"
	@echo "  ci                 everything that CI runs in two lanes, THREADS=$(CI_MUTANT_THREADS)+$(CI_OTHER_THREADS)"
	@echo "  signoff            every level to GDS, signed off, and the own checks"
	@echo "  handoff            every view of the top for the chip in build/handoff, HANDOFF_RUN=$(HANDOFF_RUN)"
	@echo "  handoff-check      integrator's timing of the hand-off views against sign-off"
	@echo "  handoff-check-faults  the integrator's check on broken views"
	@echo "  handoff-route-check  routing trial of the hand-off LEF in a wrapper die (and -faults)"
	@echo "  drc-extra          sign-off's drc on the top with the kit's extra rules"
	@echo "  loop-latency       loop and line latencies in simulation (loop-phases: at every phase of the snapshot period)"
	@echo "  loop-timing        flat slack through each group of tile pins (loop-timing-views: with the tile's views)"
	@echo "  density-fill       copy of the top's GDS filled by the kit's filler, in build/density"
	@echo "  density            the kit's density rules through sign-off on the top's GDS and the filled copy"
	@echo "  density-faults     the density checks on broken inputs"
	@echo "  density-windows    every density window of the delivered GDS and what lies under the low ones"
	@echo "  antenna-strict     the kit's antenna deck with stricter diode credit on the top's GDS (and -faults)"
	@echo "  fill-timing        both levels and the flat design timed with the metal fill grounded (and -faults)"

define block_rules
RTL_$(1) ?= $$(call rtl_files,$(1))
THREADS_$(1) ?= $(THREADS)
OPENROAD_$(1) = openroad -no_init -no_splash -threads $$(THREADS_$(1)) -exit

$(1)-synth:
	@$$(call STAGE,$(1),synth) --outputs build/$(1)/1_synth.v \
	  --inputs $$(RTL_$(1)) flow/lib/synth.tcl $(FLOW_HOME)/scripts/abc_area.script $(KIT_FILES) \
	  -- env RTL_FILES="$$(RTL_$(1))" $(YOSYS) flow/lib/synth.tcl

$(1)-floorplan: $(1)-synth
	@$$(call STAGE,$(1),floorplan) --outputs build/$(1)/2_floorplan.odb \
	  --inputs build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/floorplan.tcl

$(1)-pdn: $(1)-floorplan
	@$$(call STAGE,$(1),pdn) --outputs build/$(1)/3_pdn.odb \
	  --inputs build/$(1)/2_floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/pdn.tcl

$(1)-global-place: $(1)-pdn
	@$$(call STAGE,$(1),global_place) --outputs build/$(1)/4_1_gpl.odb \
	  --inputs build/$(1)/3_pdn.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/ties.tcl \
	    $$(wildcard flow/$(1)/scan.tcl) $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/global_place.tcl

$(1)-place: $(1)-global-place
	@$$(call STAGE,$(1),place) --outputs build/$(1)/4_place.odb \
	  --inputs build/$(1)/4_1_gpl.odb flow/lib/place.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/place.tcl

$(1)-cts: $(1)-place
	@$$(call STAGE,$(1),cts) --outputs build/$(1)/4_1_cts.odb \
	  --inputs build/$(1)/4_place.odb flow/lib/cts.tcl $$(wildcard flow/$(1)/clock.tcl) $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/cts.tcl
	@$$(call STAGE,$(1),cts_repair) --outputs build/$(1)/4_cts.odb \
	  --inputs build/$(1)/4_1_cts.odb flow/lib/cts_repair.tcl $$(wildcard flow/$(1)/clock.tcl) $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/cts_repair.tcl

$(1)-groute: $(1)-cts
	@$$(call STAGE,$(1),global_route) --outputs build/$(1)/5_1_grt.odb \
	  --inputs build/$(1)/4_cts.odb flow/lib/global_route.tcl flow/lib/repair.tcl $$(wildcard flow/$(1)/antenna.tcl) $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/global_route.tcl

$(1)-route: $(1)-groute
	@$$(call STAGE,$(1),route) --outputs build/$(1)/5_route.odb \
	  --inputs build/$(1)/5_1_grt.odb flow/lib/route.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/route.tcl

$(1)-route-fix: $(1)-route
	@$$(call STAGE,$(1),route_fix) --outputs build/$(1)/5_2_route.odb $$(call corner_spefs,$(1),5_2_route) \
	  --inputs build/$(1)/5_route.odb build/$(1)/reports/route_drc.rpt flow/lib/route_fix.tcl $(LIB_TCL) $(KIT_FILES) \
	  -- $$(OPENROAD_$(1)) flow/lib/route_fix.tcl

$(1)-eco: $(1)-route-fix
	@$$(call STAGE,$(1),eco) --outputs build/$(1)/5_3_eco.odb \
	  --inputs build/$(1)/5_2_route.odb $$(call corner_spefs,$(1),5_2_route) flow/lib/eco.tcl $(LIB_TCL) $(KIT_FILES) $(PLATFORM_DIR)/rcx_patterns.rules \
	  -- $$(OPENROAD_$(1)) flow/lib/eco.tcl
	@$$(call STAGE,$(1),eco_sizing) --outputs build/$(1)/5_4_eco.odb $$(call corner_spefs,$(1),5_4_eco) \
	  --inputs build/$(1)/5_3_eco.odb $$(call corner_spefs,$(1),5_3_eco) flow/lib/eco_sizing.tcl flow/lib/electrical.tcl $(LIB_TCL) $(KIT_FILES) $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/rcx_patterns.rules \
	  -- $$(OPENROAD_$(1)) flow/lib/eco_sizing.tcl

$(1)-final: $(1)-eco
	@$$(call STAGE,$(1),final) --outputs build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v $$(call corner_spefs,$(1),6_final) \
	  --inputs build/$(1)/5_4_eco.odb flow/lib/final.tcl flow/lib/fill_clearance.tcl flow/lib/fill_extract.tcl flow/lib/port_nets.tcl scripts/fill_rules.py $(LIB_TCL) $(KIT_FILES) $(PLATFORM_DIR)/fill.json $(FILL_DECKS) $(PLATFORM_DIR)/rcx_patterns.rules \
	  -- $$(OPENROAD_$(1)) flow/lib/final.tcl

$(1)-gds: $(GDS_FIRST_$(1)) $(1)-final
	@$$(call STAGE,$(1),gds) --outputs build/$(1)/6_final.gds \
	  --inputs build/$(1)/6_final.def scripts/write_gds.sh $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(GDS_MACROS_$(1)) \
	  -- scripts/write_gds.sh $(1)

$(1)-views: $(1)-place
	@db=$(call latest_db,$(1)); \
	$$(call STAGE,$(1),abstract) --outputs build/$(1)/$(1).lef \
	  --inputs $$$$db flow/lib/abstract.tcl $(LIB_TCL) \
	  -- env VIEW_DB=$$$$db $$(OPENROAD_$(1)) flow/lib/abstract.tcl && \
	pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  $$(call STAGE,$(1),views_$$$$corner) --outputs build/$(1)/$(1)_$$$${corner%%_*}.lib build/$(1)/$(1)_$$$${corner%%_*}.latency \
	      build/$(1)/$(1)_$$$${corner%%_*}.underated.lib build/$(1)/$(1)_$$$${corner%%_*}.derates.tsv \
	    --inputs $$$$db $$$$(ls $$$${db%.odb}.$$$$corner.spef 2>/dev/null) flow/lib/views.tcl flow/lib/view_derates.tcl scripts/view_liberty.py $(LIB_TCL) $(PLATFORM_DIR)/lib/sg13g2_stdcell_$$$$corner.lib \
	    -- env VIEW_DB=$$$$db VIEW_CORNER=$$$$corner $$(OPENROAD_$(1)) flow/lib/views.tcl & \
	  pids="$$$$pids $$$$!"; \
	done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; exit $$$$failed

check-floorplan-$(1): $(1)-place
	@BLOCK=$(1) $$(OPENROAD_$(1)) scripts/check_floorplan.tcl

early-$(1): $(1)-place
	$(SIGNOFF) signoff/$(1).toml --early build/$(1)/4_place.odb --out build/signoff/$(1).early

early-synth-$(1): $(1)-synth
	$(SIGNOFF) signoff/$(1).toml --early build/$(1)/1_synth.v --out build/signoff/$(1).early_synth

quick-$(1):
	$(SIGNOFF) signoff/$(1).toml --only lock,design,bench --out build/signoff/$(1).quick

mutants-$(1):
	$(SIGNOFF) signoff/$(1).toml --only mutants --out build/signoff/$(1).mutants

coverage-$(1):
	$(SIGNOFF) signoff/$(1).toml --only coverage --out build/signoff/$(1).coverage

signoff-$(1): $(1)-gds
	$(SIGNOFF) signoff/$(1).toml --out build/signoff/$(1) $(SIGNOFF_FLAGS)

clean-$(1):
	rm -rf build/$(1)
endef
# finish the tile before the top's GDS
# Listed ahead of the top's own stages, the tile's GDS is made first, so that
# the tile's views are then written from its final database.
GDS_FIRST_stap := stap_tile-gds
$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# the top reads the tile's views, and its GDS takes in the tile's and the SRAMs'
stap-synth: stap_tile-views
GDS_MACROS_stap := build/stap_tile/6_final.gds \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)

# stage checks on broken inputs
# The tile's placed database takes the timing and placement faults, and the
# top's power grid database the macro fault, since the tile has no macros.
# check_setup is left out at the top, because its chains are not stitched
# before global placement.
check-faults-stap_tile: stap_tile-place
	@python3 scripts/check_faults.py stap_tile build/stap_tile/4_place.odb --threads $(THREADS) \
	  --checks setup supplies placement macros \
	  --faults unmatched_name unconstrained_output unconnected_supply overlapping_cells

check-faults-stap: stap-pdn
	@python3 scripts/check_faults.py stap build/stap/3_pdn.odb --threads $(THREADS) \
	  --checks supplies macros \
	  --faults unmatched_name unconnected_supply overlapping_macros

# floorplan check on broken copies of the top
check-floorplan-faults-stap: stap-place
	@python3 scripts/floorplan_faults.py stap build/stap/4_place.odb --threads $(THREADS_stap)

# checks without a flow
signoff-lock:
	signoff lock

design-files:
	python3 scripts/design_files.py --check design.json
	python3 scripts/design_files.py --check designs/stap_tile.json

model-tests:
	python3 tests/model/run_all.py
	python3 tests/model/test_schedule.py

# own checks kept in mk/
include $(wildcard mk/*.mk)

# continuous integration
# Each step runs even when an earlier one fails, and the last line counts
# them. CI_PLACE_TOP=0 leaves out the top's placement and its checks, about
# five minutes.
CI_PLACE_TOP ?= 1
CI_STEPS := signoff-lock design-files model-tests quick-stap_tile quick-stap mutants-stap coverage-stap xprop loop-latency \
  stap_tile-place check-floorplan-stap_tile early-stap_tile check-faults-stap_tile \
  stap-synth early-synth-stap check-faults-stap
ifeq ($(CI_PLACE_TOP),1)
CI_STEPS += stap-place check-floorplan-stap check-floorplan-faults-stap early-stap
endif

# The mutants run in a lane of their own, beside the other steps in order.
# The mutants check spends its first eleven minutes on two runs of long_line,
# one after the other, on one thread, and the other lane uses that time. The
# other lane takes two fifths of THREADS, rounded down, and the mutants the
# rest, with at least one thread each. The OpenROAD stages of CI therefore run
# at the other lane's count.
# The mutants check reads the Liberty files, the tile's views among them, once
# while it builds its benches in its first two minutes. Keep stap-synth, which
# rewrites the views, behind coverage-stap in the other lane, so that it never
# writes them while they are read.
CI_MUTANT_STEPS := mutants-stap
CI_OTHER_THREADS := $(shell echo $$(( $(THREADS) * 2 / 5 > 1 ? $(THREADS) * 2 / 5 : 1 )))
CI_MUTANT_THREADS := $(shell echo $$(( $(THREADS) - $(CI_OTHER_THREADS) > 1 ? $(THREADS) - $(CI_OTHER_THREADS) : 1 )))

# run steps in order, each even when an earlier one fails, and count them
run_steps = start=$$(date +%s); total=$(words $(2)); index=0; failed=""; \
	for step in $(2); do \
	  index=$$((index + 1)); step_start=$$(date +%s); \
	  echo "$(1): [$$index/$$total] $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "$(1): [$$index/$$total] $$step $$result in $$(( $$(date +%s) - step_start )) s"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "$(1): $$((total - count)) of $$total steps passed$${failed:+, failed:$$failed}, $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ]

ci:
	@MAKE="$(MAKE)" scripts/run_lanes.sh ci build/ci "$(CI_STEPS)" \
	  "$(CI_MUTANT_THREADS) $(filter $(CI_MUTANT_STEPS),$(CI_STEPS))" \
	  "$(CI_OTHER_THREADS) $(filter-out $(CI_MUTANT_STEPS),$(CI_STEPS))"

# whole sign-off
# Every level is rebuilt to its GDS and signed off, the tile first, and the
# project's own checks run on the final netlists. It takes hours, so it runs
# outside CI.
SIGNOFF_STEPS := stap_tile-gds stap_tile-views signoff-stap_tile stap-gds signoff-stap \
  scan-flush-stap_tile scan-flush-stap xprop flat-timing fill-timing

signoff:
	@$(call run_steps,signoff,$(SIGNOFF_STEPS))
