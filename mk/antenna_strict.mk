# Stricter antenna rules on the top's GDS

ANTENNA_DIR ?= build/antenna_strict
ANTENNA_THREADS ?= 2

.PHONY: antenna-strict antenna-strict-faults

# run the kit's antenna deck with the stricter diode credit
# Sign-off's antenna check leaves out the tiles' inputs, whose abstract has no
# gate area, and the kit's deck credits a diode that only a higher metal
# joins. The run took 23 minutes on the GDS of run r08.
antenna-strict: stap-gds
	@mkdir -p $(ANTENNA_DIR)
	@$(PYTHON_KLAYOUT) scripts/antenna_strict.py run $(DENSITY_GDS) --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

# the stricter deck and its report reader on broken inputs
antenna-strict-faults:
	@$(PYTHON_KLAYOUT) scripts/antenna_strict.py faults $(ANTENNA_DIR)/faults --threads 1
