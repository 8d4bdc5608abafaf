# Density of the top's GDS

DENSITY_DIR ?= build/density
DENSITY_ACTIV ?= 1
DENSITY_PIECES ?= 4 2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)

# The kit's filler reads PDK and KLAYOUT_PATH, and runs from the kit in place.
# Its Activ step flattens every layer of the die and passed 23 GB on the
# whole top, so that step runs on pieces of the die without the metal stack.
FILLER := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py

# the GDS that signoff/stap.toml judges
DENSITY_GDS := $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/stap.toml', 'rb'))['files']['gds'])")

.PHONY: density density-fill density-faults density-windows

# fill a copy with the kit's filler inside temporary marks
density-fill:
	@mkdir -p $(DENSITY_DIR)
	@rm -f $(DENSITY_DIR)/stap_metal_marked.gds $(DENSITY_DIR)/stap_filled.gds
	@$(PYTHON_KLAYOUT) scripts/density_fill.py mark $(DENSITY_GDS) $(DENSITY_DIR)/stap_marked.gds
	@echo "density-fill: kit filler, metal, log $(DENSITY_DIR)/filler_metal.log"
	@$(FILLER) -rd output_file=$(abspath $(DENSITY_DIR))/stap_metal_marked.gds -rd no_activ \
	  $(DENSITY_DIR)/stap_marked.gds > $(DENSITY_DIR)/filler_metal.log 2>&1 && [ -s $(DENSITY_DIR)/stap_metal_marked.gds ] \
	  || { tail -5 $(DENSITY_DIR)/filler_metal.log; exit 2; }
	@pieces=; \
	if [ "$(DENSITY_ACTIV)" = 1 ]; then \
	  for index in $$(seq 0 $$(( $(word 1,$(DENSITY_PIECES)) * $(word 2,$(DENSITY_PIECES)) - 1 ))); do \
	    piece=$(DENSITY_DIR)/piece_$$index; rm -f $$piece.filled.gds; \
	    $(PYTHON_KLAYOUT) scripts/density_fill.py piece $(DENSITY_DIR)/stap_metal_marked.gds $$piece.gds \
	      --grid $(DENSITY_PIECES) --index $$index || exit 2; \
	    echo "density-fill: kit filler, Activ and GatPoly, piece $$index, log $$piece.log"; \
	    $(FILLER) -rd output_file=$(abspath $(DENSITY_DIR))/piece_$$index.filled.gds -rd no_metal -rd no_topmetal $$piece.gds > $$piece.log 2>&1 \
	      && [ -s $$piece.filled.gds ] || { tail -5 $$piece.log; exit 2; }; \
	    pieces="$$pieces $$piece.filled.gds"; \
	  done; \
	  $(PYTHON_KLAYOUT) scripts/density_fill.py gather $(DENSITY_DIR)/stap_metal_marked.gds \
	    $(DENSITY_DIR)/stap_filled_marked.gds $$pieces || exit 2; \
	else \
	  echo "density-fill: Activ and GatPoly not filled (DENSITY_ACTIV=$(DENSITY_ACTIV))"; \
	  cp $(DENSITY_DIR)/stap_metal_marked.gds $(DENSITY_DIR)/stap_filled_marked.gds; \
	fi
	@$(PYTHON_KLAYOUT) scripts/density_fill.py strip $(DENSITY_DIR)/stap_filled_marked.gds $(DENSITY_DIR)/stap_filled.gds \
	  --delivered $(DENSITY_GDS)
	@rm -f $(DENSITY_DIR)/stap_marked.gds $(DENSITY_DIR)/stap_metal_marked.gds $(DENSITY_DIR)/stap_filled_marked.gds \
	  $(DENSITY_DIR)/piece_*.gds

# the kit's density rules through sign-off, on the delivered GDS and on the
# filled copy, and sign-off's LVS on the filled copy
density: density-fill
	@if [ -f build/handoff/stap.gds ]; then \
	  cmp -s build/handoff/stap.gds $(DENSITY_GDS) && echo "density: build/handoff/stap.gds equals $(DENSITY_GDS)" \
	    || echo "density: build/handoff/stap.gds differs from $(DENSITY_GDS)"; \
	else \
	  echo "density: no build/handoff/stap.gds to compare with $(DENSITY_GDS)"; \
	fi
	@python3 scripts/density_config.py signoff/stap.toml $(DENSITY_DIR)/delivered/stap.toml
	@python3 scripts/density_config.py signoff/stap.toml $(DENSITY_DIR)/filled/stap.toml --gds $(DENSITY_DIR)/stap_filled.gds
	@failed=0; \
	for copy in delivered filled; do \
	  gds=$(DENSITY_GDS); [ $$copy = filled ] && gds=$(DENSITY_DIR)/stap_filled.gds; \
	  echo "density: signoff drc with density on $$gds, out $(DENSITY_DIR)/$$copy/signoff"; \
	  status=0; $(SIGNOFF) $(DENSITY_DIR)/$$copy/stap.toml --only drc --out $(DENSITY_DIR)/$$copy/signoff || status=$$?; \
	  [ $$status -le 1 ] || { echo "density: signoff stopped with status $$status"; exit 2; }; \
	  $(PYTHON_KLAYOUT) scripts/density_report.py --run $(DENSITY_DIR)/$$copy/signoff --gds $$gds --label $$copy \
	    --json $(DENSITY_DIR)/$$copy/figures.json || { status=$$?; [ $$status -eq 1 ] || exit 2; failed=1; }; \
	done; \
	echo "density: signoff lvs on $(DENSITY_DIR)/stap_filled.gds, out $(DENSITY_DIR)/filled/lvs"; \
	status=0; $(SIGNOFF) $(DENSITY_DIR)/filled/stap.toml --only lvs --out $(DENSITY_DIR)/filled/lvs || status=$$?; \
	case $$status in 0) ;; 1) failed=1 ;; *) echo "density: signoff lvs stopped with status $$status"; exit 2 ;; esac; \
	exit $$failed

# the density checks on broken inputs
density-faults:
	@$(PYTHON_KLAYOUT) scripts/density_faults.py $(DENSITY_DIR)/faults

# each 800 um window of the delivered GDS and what lies under the low ones
# The figures must agree with the deck's run of make density on the same GDS.
density-windows:
	@$(PYTHON_KLAYOUT) scripts/density_windows.py --gds $(DENSITY_GDS) --def build/stap/6_final.def \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef build/stap_tile/stap_tile.lef \
	  --jobs $(THREADS) --json $(DENSITY_DIR)/windows.json --deck $(DENSITY_DIR)/delivered/figures.json
