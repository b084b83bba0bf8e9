# Hand-off views of abus_tile and abus_top from the final databases, each read back once
# (doc/handoff.rst)

HANDOFF_TILE_BUILD ?= build/tile
HANDOFF_TOP_BUILD ?= build/top
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE := $(HANDOFF_DIR)/abus_tile
HANDOFF_TOP := $(HANDOFF_DIR)/abus_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.tsv

# at most two threads for the hand-off's tools
HANDOFF_THREADS := $(shell n=$(or $(THREADS),2); [ $$n -gt 2 ] && n=2; echo $$n)

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TILE_COUNT := 8

# The tile's grid has its pins on M6 (flow/tile/pdn.tcl), and the bumps land
# on the top's M9 straps (flow/top/pdn.tcl).
HANDOFF_TILE_SUPPLY_LAYER := M6
HANDOFF_TOP_SUPPLY_LAYER := M9

# The top's notch keep-outs hold no wire on M1 to M7 (flow/top/floorplan.tcl),
# and its abstract leaves them open there.
HANDOFF_TOP_KEEP_OUT_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_TOP_KEEP_OUTS := $(HANDOFF_WORK)/abus_top_keep_outs.csv
# what the top's read-back of its LEF is given of them
HANDOFF_TOP_KEEP_OUT_CHECK := HANDOFF_KEEP_OUTS=$(HANDOFF_TOP_KEEP_OUTS) \
  HANDOFF_KEEP_OUT_LAYERS='$(HANDOFF_TOP_KEEP_OUT_LAYERS)' HANDOFF_KEEP_OUT_COUNT=$(HANDOFF_TILE_COUNT)

HANDOFF_TILE_DB := $(HANDOFF_TILE_BUILD)/6_final.odb
HANDOFF_TILE_SPEF := $(HANDOFF_TILE_BUILD)/6_final.spef
HANDOFF_TOP_DB := $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_TOP_SPEF := $(HANDOFF_TOP_BUILD)/6_final.spef
HANDOFF_TILE_SDC := constraints/abus_tile.sdc constraints/abus_tile_func.sdc constraints/abus_tile_shift.sdc

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/abus_tile,.gds .lef .v _physical.v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/abus_top,.gds .lef .v _physical.v .spef _bumps.csv \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# the tile's Liberty by corner, as the top's views and read-back take it
HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_TILE)/abus_tile_$(corner).lib)

# A new view invalidates the manifest until every view has been read back.
HANDOFF_START = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(HANDOFF_TILE) $(HANDOFF_TOP) && rm -f $(HANDOFF_MANIFEST)

# openroad session: script, log name, files to remove on failure
HANDOFF_SESSION = /usr/bin/time -f '$(2) elapsed %e s, peak %M kB' -a -o $(HANDOFF_LOGS)/times.txt \
  openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(2).log; rm -f $(3); exit 1; }

.PHONY: handoff handoff-tile handoff-top handoff-clean

handoff: $(HANDOFF_LOGS)/abus_tile.readback $(HANDOFF_LOGS)/abus_top.readback $(HANDOFF_LOGS)/gds.readback
	scripts/handoff/manifest.sh $(HANDOFF_DIR) abus_tile abus_top

handoff-tile: $(HANDOFF_TILE_VIEWS)
handoff-top: $(HANDOFF_TOP_VIEWS)

# GDS, final netlist and parasitics as the flow wrote them
$(HANDOFF_TILE)/abus_tile.gds: $(HANDOFF_TILE_BUILD)/6_final.gds
	$(HANDOFF_START)
	cp $< $@

$(HANDOFF_TILE)/abus_tile.v: $(HANDOFF_TILE_BUILD)/6_final.v
	$(HANDOFF_START)
	cp $< $@

$(HANDOFF_TILE)/abus_tile.spef: $(HANDOFF_TILE_SPEF)
	$(HANDOFF_START)
	cp $< $@

# The top's GDS already holds the tile's, merged in when it was streamed out.
$(HANDOFF_TOP)/abus_top.gds: $(HANDOFF_TOP_BUILD)/6_final.gds
	$(HANDOFF_START)
	cp $< $@

$(HANDOFF_TOP)/abus_top.v: $(HANDOFF_TOP_BUILD)/6_final.v
	$(HANDOFF_START)
	cp $< $@

$(HANDOFF_TOP)/abus_top.spef: $(HANDOFF_TOP_SPEF)
	$(HANDOFF_START)
	cp $< $@

# LEF abstract and the netlist with physical-only cells, and the top's bump map
$(HANDOFF_TILE)/abus_tile.lef $(HANDOFF_TILE)/abus_tile_physical.v &: $(HANDOFF_TILE_DB) scripts/handoff/abstract.tcl
	$(HANDOFF_START)
	HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_OUT=$(HANDOFF_TILE) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_TILE_SUPPLY_LAYER) HANDOFF_BUMPS= HANDOFF_KEEP_OUT_LAYERS= \
	  $(call HANDOFF_SESSION,abstract,abus_tile_abstract,$(HANDOFF_TILE)/abus_tile.lef $(HANDOFF_TILE)/abus_tile_physical.v)
	grep '^abstract:' $(HANDOFF_LOGS)/abus_tile_abstract.log

$(HANDOFF_TOP)/abus_top.lef $(HANDOFF_TOP)/abus_top_physical.v $(HANDOFF_TOP)/abus_top_bumps.csv &: $(HANDOFF_TOP_DB) \
  flow/top/bumps.tcl scripts/handoff/abstract.tcl
	$(HANDOFF_START)
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) HANDOFF_BUMPS=flow/top/bumps.tcl \
	  HANDOFF_KEEP_OUT_LAYERS='$(HANDOFF_TOP_KEEP_OUT_LAYERS)' \
	  $(call HANDOFF_SESSION,abstract,abus_top_abstract,$(HANDOFF_TOP)/abus_top.lef $(HANDOFF_TOP)/abus_top_physical.v \
	  $(HANDOFF_TOP)/abus_top_bumps.csv)
	grep '^abstract:' $(HANDOFF_LOGS)/abus_top_abstract.log

# Liberty, one corner a session, from the functional constraints
$(HANDOFF_TILE)/abus_tile_%.lib: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_SDC) \
  scripts/handoff/liberty.tcl flow/common/asap7.tcl
	$(HANDOFF_START)
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_SPEF=$(HANDOFF_TILE_SPEF) \
	  HANDOFF_SDC=constraints/abus_tile_func.sdc HANDOFF_MACRO_LIBS= HANDOFF_LIB=$@ \
	  $(call HANDOFF_SESSION,liberty,abus_tile_$*,$@)
	grep '^liberty:' $(HANDOFF_LOGS)/abus_tile_$*.log

$(HANDOFF_TOP)/abus_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) constraints/abus_top.sdc \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/abus_tile_%.lib) scripts/handoff/liberty.tcl flow/common/asap7.tcl
	$(HANDOFF_START)
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_SDC=constraints/abus_top.sdc HANDOFF_MACRO_LIBS="$(HANDOFF_TILE_LIBS)" HANDOFF_LIB=$@ \
	  $(call HANDOFF_SESSION,liberty,abus_top_$*,$@)
	grep '^liberty:' $(HANDOFF_LOGS)/abus_top_$*.log

# Constraints by mode, written out resolved on the final database
$(HANDOFF_TILE)/abus_tile_%.sdc: constraints/abus_tile_%.sdc constraints/abus_tile.sdc $(HANDOFF_TILE_DB) \
  $(HANDOFF_TILE_SPEF) scripts/handoff/sdc.tcl
	$(HANDOFF_START)
	HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TILE_DB) HANDOFF_SPEF=$(HANDOFF_TILE_SPEF) HANDOFF_SDC=$< \
	  HANDOFF_MACRO_LIBS= HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ \
	  $(call HANDOFF_SESSION,sdc,abus_tile_$*_sdc,$@)
	grep '^sdc:' $(HANDOFF_LOGS)/abus_tile_$*_sdc.log

$(HANDOFF_TOP)/abus_top_%.sdc: constraints/abus_top.sdc $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/abus_tile_%.lib) scripts/handoff/sdc.tcl
	$(HANDOFF_START)
	HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SDC=$< \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_TILE_LIBS)" HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ \
	  $(call HANDOFF_SESSION,sdc,abus_top_$*_sdc,$@)
	grep '^sdc:' $(HANDOFF_LOGS)/abus_top_$*_sdc.log

# Read-back: the netlist with physical-only cells links and reads the shift
# constraints, the final netlist links and takes its SPEF and the functional
# constraints, then the LEF and the Liberty are held to its ports.
$(HANDOFF_LOGS)/abus_tile.readback: $(HANDOFF_TILE_VIEWS) scripts/handoff/readback_netlist.tcl \
  scripts/handoff/readback_views.tcl
	$(HANDOFF_START)
	rm -f $@
	HANDOFF_TOP=abus_tile HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= HANDOFF_BLOCKS=0 \
	  HANDOFF_NETLIST=$(HANDOFF_TILE)/abus_tile_physical.v HANDOFF_PHYSICAL=1 HANDOFF_PORTS= HANDOFF_SPEF= \
	  HANDOFF_SDC=$(HANDOFF_TILE)/abus_tile_shift.sdc \
	  $(call HANDOFF_SESSION,readback_netlist,abus_tile_readback_physical,)
	HANDOFF_TOP=abus_tile HANDOFF_MACRO_LEFS= HANDOFF_MACRO_LIBS= HANDOFF_BLOCKS=0 \
	  HANDOFF_NETLIST=$(HANDOFF_TILE)/abus_tile.v HANDOFF_PHYSICAL= HANDOFF_PORTS=$(HANDOFF_WORK)/abus_tile.ports \
	  HANDOFF_SPEF=$(HANDOFF_TILE)/abus_tile.spef HANDOFF_SDC=$(HANDOFF_TILE)/abus_tile_func.sdc \
	  $(call HANDOFF_SESSION,readback_netlist,abus_tile_readback_netlist,)
	HANDOFF_TOP=abus_tile HANDOFF_LEF=$(HANDOFF_TILE)/abus_tile.lef HANDOFF_SUPPLY_LAYER=$(HANDOFF_TILE_SUPPLY_LAYER) \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/abus_tile.ports HANDOFF_SETTINGS=flow/tile/settings.tcl HANDOFF_BUMP_MAP= \
	  HANDOFF_KEEP_OUTS= \
	  HANDOFF_LIBS="$(HANDOFF_TILE_LIBS)" \
	  $(call HANDOFF_SESSION,readback_views,abus_tile_readback_views,)
	cat $(HANDOFF_LOGS)/abus_tile_readback_*.log | grep '^readback:' > $@.tmp
	mv $@.tmp $@
	cat $@

$(HANDOFF_LOGS)/abus_top.readback: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE)/abus_tile.lef \
  $(HANDOFF_TILE)/abus_tile_SS.lib scripts/handoff/readback_netlist.tcl scripts/handoff/readback_views.tcl
	$(HANDOFF_START)
	rm -f $@
	HANDOFF_TOP=abus_top HANDOFF_MACRO_LEFS=$(HANDOFF_TILE)/abus_tile.lef \
	  HANDOFF_MACRO_LIBS="SS $(HANDOFF_TILE)/abus_tile_SS.lib" HANDOFF_BLOCKS=$(HANDOFF_TILE_COUNT) \
	  HANDOFF_NETLIST=$(HANDOFF_TOP)/abus_top_physical.v HANDOFF_PHYSICAL=1 HANDOFF_PORTS= HANDOFF_SPEF= \
	  HANDOFF_SDC=$(HANDOFF_TOP)/abus_top_shift.sdc \
	  $(call HANDOFF_SESSION,readback_netlist,abus_top_readback_physical,)
	HANDOFF_TOP=abus_top HANDOFF_MACRO_LEFS=$(HANDOFF_TILE)/abus_tile.lef \
	  HANDOFF_MACRO_LIBS="SS $(HANDOFF_TILE)/abus_tile_SS.lib" HANDOFF_BLOCKS=$(HANDOFF_TILE_COUNT) \
	  HANDOFF_NETLIST=$(HANDOFF_TOP)/abus_top.v HANDOFF_PHYSICAL= HANDOFF_PORTS=$(HANDOFF_WORK)/abus_top.ports \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/abus_top.spef HANDOFF_SDC=$(HANDOFF_TOP)/abus_top_func.sdc \
	  $(call HANDOFF_SESSION,readback_netlist,abus_top_readback_netlist,)
	HANDOFF_TOP=abus_top HANDOFF_LEF=$(HANDOFF_TOP)/abus_top.lef HANDOFF_SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/abus_top.ports HANDOFF_SETTINGS= HANDOFF_BUMP_MAP=$(HANDOFF_TOP)/abus_top_bumps.csv \
	  $(HANDOFF_TOP_KEEP_OUT_CHECK) \
	  HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_TOP)/abus_top_$(corner).lib)" \
	  $(call HANDOFF_SESSION,readback_views,abus_top_readback_views,)
	cat $(HANDOFF_LOGS)/abus_top_readback_*.log | grep '^readback:' > $@.tmp
	mv $@.tmp $@
	cat $@

$(HANDOFF_LOGS)/gds.readback: $(HANDOFF_TILE)/abus_tile.gds $(HANDOFF_TOP)/abus_top.gds scripts/handoff/check_gds.py
	$(HANDOFF_START)
	rm -f $@
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_TILE)/abus_tile.gds abus_tile $(HANDOFF_TOP)/abus_top.gds abus_top \
	  $(HANDOFF_TILE_COUNT) > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	cp $(HANDOFF_LOGS)/gds.log $@
	cat $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# The read-back's bad input: the top's LEF with its keep-outs obstructed
HANDOFF_CLOSED_DIR := $(HANDOFF_DIR)/closed

.PHONY: handoff-readback-closed
handoff-readback-closed: $(HANDOFF_LOGS)/abus_top.readback
	mkdir -p $(HANDOFF_CLOSED_DIR)
	awk -f tests/cases/handoff_keep_outs_closed.awk $(HANDOFF_TOP)/abus_top.lef > $(HANDOFF_CLOSED_DIR)/abus_top.lef
	if HANDOFF_TOP=abus_top HANDOFF_LEF=$(HANDOFF_CLOSED_DIR)/abus_top.lef HANDOFF_SUPPLY_LAYER=$(HANDOFF_TOP_SUPPLY_LAYER) \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/abus_top.ports HANDOFF_SETTINGS= HANDOFF_BUMP_MAP= \
	  $(HANDOFF_TOP_KEEP_OUT_CHECK) HANDOFF_LIBS= \
	  openroad -no_init -threads 1 -exit scripts/handoff/readback_views.tcl > $(HANDOFF_CLOSED_DIR)/readback.log 2>&1; then \
	  cat $(HANDOFF_CLOSED_DIR)/readback.log; echo "handoff-readback-closed: the read-back passed obstructed keep-outs"; exit 1; \
	fi
	grep 'reaches into the keep-out' $(HANDOFF_CLOSED_DIR)/readback.log || { cat $(HANDOFF_CLOSED_DIR)/readback.log; exit 1; }
