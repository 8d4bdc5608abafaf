# Scan shift simulation

SCAN_TILE_NETLIST ?= build/stap_tile/6_final.v
SCAN_TOP_NETLIST ?= build/stap/6_final.v
SCAN_DIR ?= build/scan

.PHONY: scan-flush-stap_tile scan-flush-stap

scan-flush-stap_tile:
	@python3 scripts/scan_flush.py stap_tile $(SCAN_TILE_NETLIST) --work $(SCAN_DIR)/stap_tile

# The top's netlist holds the tiles as modules, so the tile's netlist is read with it.
scan-flush-stap:
	@python3 scripts/scan_flush.py stap $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --work $(SCAN_DIR)/stap
