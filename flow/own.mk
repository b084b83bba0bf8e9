# The project's own sign-off checks, for what signoff does not measure

OWN_BUILD := build/own

# at most two threads for the checks' tools
OWN_THREADS := $(shell n=$(THREADS); [ $$n -gt 2 ] && n=2; echo $$n)

# Routed databases. Scan and the floorplan also run on the placed ones until
# routing has run, and print which database they read.
OWN_TILE_DB ?= build/tile/6_final.odb
OWN_TOP_DB ?= build/top/6_final.odb
OWN_TILE_LATEST = $(firstword $(wildcard $(OWN_TILE_DB)) build/tile/5_place.odb)
OWN_TOP_LATEST = $(firstword $(wildcard $(OWN_TOP_DB)) build/top/5_place.odb)

# sign-off's final netlists and parasitics (CORNER.spef); empty SPEF folders
# time without parasitics, which never passes
OWN_TOP_SIGNOFF ?= build/signoff/abus_top
OWN_TILE_SIGNOFF ?= build/signoff/abus_tile
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_TILE_NETLIST ?= $(OWN_TILE_SIGNOFF)/layout/final.v
OWN_TOP_SPEF_DIR ?= $(OWN_TOP_SIGNOFF)/parasitics
OWN_TILE_SPEF_DIR ?= $(OWN_TILE_SIGNOFF)/parasitics

# bad inputs from tests/cases, empty for a normal run
OWN_SCAN_EDIT ?=
OWN_XPROP_PATCH ?=
OWN_FLOORPLAN_EDIT ?=
OWN_GRID_EDIT ?=
OWN_SDC ?=
OWN_TILE_POWER ?= $(OWN_TILE_SIGNOFF)/power/instances.tsv
OWN_TOP_POWER ?= $(OWN_TOP_SIGNOFF)/power/instances.tsv

.PHONY: own-checks own-scan own-scan-tile own-scan-top own-xprop own-timing-flat own-floorplan-top own-ir \
  own-grid own-clock

OWN_CHECKS := own-scan-tile own-scan-top own-xprop own-timing-flat own-floorplan-top own-ir own-grid own-clock

# every check, each run even when an earlier one failed
own-checks:
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { failed=$$((failed + 1)); echo "own-checks: $$check failed"; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL ($$failed checks)"; exit 1; fi

own-scan: own-scan-tile own-scan-top

own-scan-tile:
	SCAN_TILE_DB=$(OWN_TILE_LATEST) SCAN_TILE_CHAINS=build/tile/scan_chains.txt SCAN_EDIT=$(OWN_SCAN_EDIT) \
	  SCAN_THREADS=$(OWN_THREADS) scripts/own/scan_shift.sh tile $(OWN_BUILD)/scan_tile

own-scan-top:
	SCAN_TILE_DB=$(OWN_TILE_LATEST) SCAN_TILE_CHAINS=build/tile/scan_chains.txt SCAN_EDIT=$(OWN_SCAN_EDIT) \
	  SCAN_TOP_DB=$(OWN_TOP_LATEST) SCAN_TOP_CHAINS="build/top/scan_chain_8.txt build/top/scan_chain_9.txt" \
	  SCAN_THREADS=$(OWN_THREADS) scripts/own/scan_shift.sh top $(OWN_BUILD)/scan_top

own-xprop:
	scripts/own/xprop.sh $(OWN_BUILD)/xprop $(OWN_XPROP_PATCH)

own-timing-flat:
	FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  FLAT_TOP_SPEF_DIR=$(OWN_TOP_SPEF_DIR) FLAT_TILE_SPEF_DIR=$(OWN_TILE_SPEF_DIR) FLAT_SDC=$(OWN_SDC) \
	  FLAT_THREADS=$(OWN_THREADS) scripts/own/flat_timing.sh $(OWN_BUILD)/timing_flat

own-floorplan-top:
	FLOORPLAN_TOP_DB=$(OWN_TOP_LATEST) FLOORPLAN_TILE_DB=$(OWN_TILE_LATEST) \
	  FLOORPLAN_TILE_PLACED=build/tile/5_place.odb FLOORPLAN_EDIT=$(OWN_FLOORPLAN_EDIT) \
	  scripts/own/floorplan_top.sh $(OWN_BUILD)/floorplan_top

own-ir:
	IR_TILE_DB=$(OWN_TILE_DB) IR_TOP_DB=$(OWN_TOP_DB) IR_VSRC_DIR=build/top \
	  IR_TILE_POWER_FILE=$(OWN_TILE_POWER) IR_TOP_POWER_FILE=$(OWN_TOP_POWER) IR_THREADS=$(OWN_THREADS) \
	  scripts/own/ir.sh $(OWN_BUILD)/ir

own-grid:
	GRID_TILE_PDN=build/tile/3_pdn.odb GRID_TILE_FINAL=$(OWN_TILE_DB) \
	  GRID_TOP_PDN=build/top/3_pdn.odb GRID_TOP_FINAL=$(OWN_TOP_DB) GRID_EDIT=$(OWN_GRID_EDIT) \
	  scripts/own/grid.sh $(OWN_BUILD)/grid

own-clock:
	CLOCK_TILE_DB=$(OWN_TILE_DB) CLOCK_TOP_DB=$(OWN_TOP_DB) \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  FLAT_TOP_SPEF_DIR=$(OWN_TOP_SPEF_DIR) FLAT_TILE_SPEF_DIR=$(OWN_TILE_SPEF_DIR) FLAT_SDC=$(OWN_SDC) \
	  FLAT_THREADS=$(OWN_THREADS) scripts/own/clock.sh $(OWN_BUILD)/clock

# Measurements, outside the own checks
.PHONY: clock-power power-estimate

# sign-off's clock power of each level, by part of the clock network
clock-power:
	scripts/own/clock_power.sh $(OWN_TILE_SIGNOFF) tile $(OWN_BUILD)/clock_power_tile
	scripts/own/clock_power.sh $(OWN_TOP_SIGNOFF) top $(OWN_BUILD)/clock_power_top

# power of the clock-tree databases at SS, before routing
power-estimate: build/tile/6_cts.odb build/top/6_cts.odb
	scripts/own/power_estimate.sh tile build/tile/6_cts.odb $(OWN_BUILD)/estimate_tile
	scripts/own/power_estimate.sh top build/top/6_cts.odb $(OWN_BUILD)/estimate_top
