# Integration figures

LOOP_WORK ?= build/flat_timing/loops
LOOP_VIEWS_WORK ?= build/flat_timing/loops_views
LOOP_TILE_VIEWS ?= build/stap_tile
LOOP_TILE_SUFFIX ?=
CLOCK_BUILD ?= build/stap
CLOCK_TILE_VIEWS ?= build/stap_tile
CLOCK_WORK ?= build/stap/reports

.PHONY: loop-timing loop-timing-views clock-insertion

# time the tile interfaces flat, one sta session a corner
loop-timing:
	@mkdir -p $(LOOP_WORK)
	@for corner in $(FLAT_CORNERS); do \
	  echo "loop_timing: func at $$corner, log $(LOOP_WORK)/func_$$corner.log"; \
	  LOOP_MODE=func LOOP_CORNER=$$corner LOOP_TOP=$(FLAT_TOP) LOOP_TILE=$(FLAT_TILE) \
	  LOOP_REPORT=$(LOOP_WORK)/func_$$corner.txt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/loop_timing.tcl > $(LOOP_WORK)/func_$$corner.log 2>&1 || \
	    { grep '^loop_timing: ' $(LOOP_WORK)/func_$$corner.log; \
	      echo "loop_timing: sta failed, see $(LOOP_WORK)/func_$$corner.log"; exit 2; }; \
	  grep '^loop_timing: ' $(LOOP_WORK)/func_$$corner.log; \
	done

# time the tile interfaces as the top's sign-off does, with the tile's views
# LOOP_TILE_SUFFIX=.underated takes the views without the tile's derates.
loop-timing-views:
	@mkdir -p $(LOOP_VIEWS_WORK)
	@for corner in $(FLAT_CORNERS); do \
	  lib=$(LOOP_TILE_VIEWS)/stap_tile_$${corner%%_*}$(LOOP_TILE_SUFFIX).lib; \
	  echo "loop_timing: func at $$corner with $$lib, log $(LOOP_VIEWS_WORK)/func_$$corner.log"; \
	  LOOP_MODE=func LOOP_CORNER=$$corner LOOP_TOP=$(FLAT_TOP) LOOP_TILE=$(FLAT_TILE) LOOP_TILE_LIB=$$lib \
	  LOOP_REPORT=$(LOOP_VIEWS_WORK)/func_$$corner.txt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/loop_timing.tcl > $(LOOP_VIEWS_WORK)/func_$$corner.log 2>&1 || \
	    { grep '^loop_timing: ' $(LOOP_VIEWS_WORK)/func_$$corner.log; \
	      echo "loop_timing: sta failed, see $(LOOP_VIEWS_WORK)/func_$$corner.log"; exit 2; }; \
	  grep '^loop_timing: ' $(LOOP_VIEWS_WORK)/func_$$corner.log; \
	done

# measure the final top's clock arrivals, one openroad session a corner
clock-insertion:
	@mkdir -p $(CLOCK_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_BUILD=$(CLOCK_BUILD) CLOCK_TILE_VIEWS=$(CLOCK_TILE_VIEWS) \
	  CLOCK_REPORT=$(CLOCK_WORK)/clock_insertion_$$corner.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
	    > $(CLOCK_WORK)/clock_insertion_$$corner.log 2>&1 || \
	    { echo "clock_insertion: openroad failed, see $(CLOCK_WORK)/clock_insertion_$$corner.log"; exit 2; }; \
	  grep '^clock_insertion: ' $(CLOCK_WORK)/clock_insertion_$$corner.log; \
	done
