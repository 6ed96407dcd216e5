# Back end of the flow: clock tree, global and detailed route, fill and extraction, GDS, views.
# Stages time the slow and the fast corner in one session; stamps work as in mk/flow.mk.

BACKEND_CORNERS := SS FF
ROUTED_VIEWS := build/rtu_tile/views_routed
BACKEND_REPORTS := flow/scripts/clock_report.tcl flow/scripts/timing_report.tcl

# From the clock tree on, the top times its tiles with the routed tile's views. The placed
# tile's clock pin is its unbuffered clock net (about 1,680 fF), which put the trunk's tile
# pins 1.4 ns after the clock port (run 51). The placement keeps the placed views, since with
# ideal clocks the routed views' outputs would count the tile's own insertion delay.
BACKEND_VIEWS_rtu_tile :=
BACKEND_VIEWS_rtu_top := $(ROUTED_VIEWS)
backend_views = $(if $(BACKEND_VIEWS_$(1)),BLOCK_VIEWS=$(BACKEND_VIEWS_$(1)))
backend_view_files = $(if $(BACKEND_VIEWS_$(1)),$(addprefix $(BACKEND_VIEWS_$(1))/rtu_tile,.lef _SS.lib _FF.lib))
backend_env = $(call flow_env,$(1)) CORNERS="$(BACKEND_CORNERS)" $(call backend_views,$(1))

.PRECIOUS: build/%/5_cts.stamp build/%/5_cts.odb build/%/6_global_route.stamp build/%/6_global_route.odb
.PRECIOUS: build/%/6_route.stamp build/%/6_route.odb build/%/6_eco.stamp build/%/6_eco.odb
.PRECIOUS: build/%/6_final.stamp build/%/6_final.odb
.PRECIOUS: build/%/6_final.gds build/%/lib/.unpacked_TT

# typical Liberty, for the views only
build/%/lib/.unpacked_TT: build/%/lib/.unpacked
	@for vt in LVT RVT SLVT; do \
	  for file in $(FLOW_LIBS)/asap7sc7p5t_{AO,OA,SIMPLE}_$${vt}_TT_nldm_211120.lib.gz \
	              $(FLOW_LIBS)/asap7sc7p5t_INVBUF_$${vt}_TT_nldm_220122.lib.gz; do \
	    gunzip -c $$file > $(@D)/$$(basename $$file .gz) || exit 1; done; \
	  cp $(FLOW_LIBS)/asap7sc7p5t_SEQ_$${vt}_TT_nldm_220123.lib $(@D)/ || exit 1; \
	done
	@touch $@

# clock tree and timing repair
build/rtu_top/5_cts.stamp: $(ROUTED_VIEWS)/rtu_tile.lef
build/%/5_cts.stamp: build/%/4_place.odb FORCE
	@STAMP_SETTINGS="$(SDC_$*) $(BACKEND_CORNERS)" $(FLOW_STAMP) $@ build/$*/4_place.odb $(SESSION_SCRIPTS) \
	  flow/scripts/cts.tcl flow/scripts/repair_hold.tcl $(BACKEND_REPORTS) flow/scripts/check_timing_setup.tcl flow/scripts/check_supply.tcl \
	  flow/$*/back_end.tcl $(wildcard flow/$*/clock_*.tcl) $(SDC_$*) $(call backend_view_files,$*)

build/%/5_cts.odb: build/%/5_cts.stamp
	@$(FLOW_STAGE) build/$*/logs/5_cts.log $@ \
	  env $(call backend_env,$*) STAGE_INPUT=build/$*/4_place.odb openroad -no_init -exit flow/scripts/cts.tcl

# global route
build/%/6_global_route.stamp: build/%/5_cts.odb FORCE
	@$(FLOW_STAMP) $@ build/$*/5_cts.odb flow/scripts/global_route.tcl flow/scripts/repair_hold.tcl $(BACKEND_REPORTS) flow/scripts/check_supply.tcl \
	  flow/$*/back_end.tcl flow/$*/routing.tcl

# The top's pin access alone took 17 minutes, and its router spent about 4 minutes an overflow
# iteration (run 56), so the stage gets three hours.
build/%/6_global_route.odb: build/%/6_global_route.stamp
	@STAGE_TIMEOUT=10800 $(FLOW_STAGE) build/$*/logs/6_global_route.log $@ \
	  env $(call backend_env,$*) STAGE_INPUT=build/$*/5_cts.odb openroad -no_init -exit flow/scripts/global_route.tcl

# detailed route
# The tile's first detailed route was stopped at a two-hour limit with 12 markers left
# (eight shared threads), so the stage gets five hours.
# ROUTE_END_ITERATION_<level>=N ends that level's router after its Nth optimization iteration
# (empty: its own end). It is set per level, so that a top run leaves the tile's route current.
ROUTE_END_ITERATION_rtu_tile ?=
ROUTE_END_ITERATION_rtu_top ?=
build/%/6_route.stamp: build/%/6_global_route.odb FORCE
	@STAMP_SETTINGS="$(ROUTE_END_ITERATION_$*)" $(FLOW_STAMP) $@ build/$*/6_global_route.odb flow/scripts/route.tcl flow/scripts/supply_vias.tcl \
	  flow/$*/back_end.tcl

build/%/6_route.odb: build/%/6_route.stamp
	@STAGE_TIMEOUT=18000 $(FLOW_STAGE) build/$*/logs/6_route.log $@ \
	  env $(call flow_env,$*) $(call backend_views,$*) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION_$*) \
	  STAGE_INPUT=build/$*/6_global_route.odb openroad -no_init -exit flow/scripts/route.tcl

# ECO on the routed database: supply via arrays trimmed beside cells' own V1 cuts, slew and hold
# repaired by threshold-voltage swaps, on its own extraction
build/%/6_eco.stamp: build/%/6_route.odb FORCE
	@$(FLOW_STAMP) $@ build/$*/6_route.odb flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/supply_vias.tcl \
	  $(BACKEND_REPORTS) flow/scripts/check_supply.tcl

build/%/6_eco.odb: build/%/6_eco.stamp
	@STAGE_TIMEOUT=7200 $(FLOW_STAGE) build/$*/logs/6_eco.log $@ \
	  env $(call backend_env,$*) STAGE_INPUT=build/$*/6_route.odb openroad -no_init -exit flow/scripts/eco.tcl

# fill, netlist, parasitics
build/%/6_final.stamp: build/%/6_eco.odb FORCE
	@$(FLOW_STAMP) $@ build/$*/6_eco.odb flow/scripts/final.tcl $(BACKEND_REPORTS) flow/scripts/check_supply.tcl

build/%/6_final.odb: build/%/6_final.stamp
	@$(FLOW_STAGE) build/$*/logs/6_final.log $@ \
	  env $(call backend_env,$*) STAGE_INPUT=build/$*/6_eco.odb openroad -no_init -exit flow/scripts/final.tcl

# GDS; the top merges the tile's
GDS_BLOCKS_rtu_tile :=
GDS_BLOCKS_rtu_top := $(ROUTED_VIEWS)/rtu_tile.lef build/rtu_tile/6_final.gds
build/rtu_top/6_final.gds: $(GDS_BLOCKS_rtu_top)

build/%/6_final.gds: build/%/6_final.odb flow/scripts/gds.sh
	@$(FLOW_STAGE) build/$*/logs/6_gds.log $@ \
	  env PYTHON_EXE=$(PYTHON_EXE) flow/scripts/gds.sh build/$* $* $(GDS_BLOCKS_$*)

# The tile's views from the routed tile, one corner a session, read by the top from its clock tree on.
$(ROUTED_VIEWS)/views.stamp: build/rtu_tile/6_final.odb FORCE
	@STAMP_SETTINGS="$(SDC_rtu_tile)" $(FLOW_STAMP) $@ build/rtu_tile/6_final.odb \
	  $(SESSION_SCRIPTS) flow/scripts/views.tcl $(SDC_rtu_tile)

$(ROUTED_VIEWS)/rtu_tile.lef: $(ROUTED_VIEWS)/views.stamp build/rtu_tile/lib/.unpacked_TT
	@for corner in SS TT FF; do \
	  $(FLOW_STAGE) build/rtu_tile/logs/7_views_$$corner.log $(ROUTED_VIEWS)/rtu_tile_$$corner.lib \
	    env $(call flow_env,rtu_tile) CORNER=$$corner VIEWS_DIR=$(ROUTED_VIEWS) STAGE_INPUT=build/rtu_tile/6_final.odb \
	    SPEF_FILE=build/rtu_tile/6_final.spef openroad -no_init -exit flow/scripts/views.tcl || exit 1; \
	done
	@cp build/rtu_tile/6_final.v $(ROUTED_VIEWS)/rtu_tile.v
	@cp build/rtu_tile/6_final.spef $(ROUTED_VIEWS)/rtu_tile.spef
	@test -s $@ || { echo "no abstract $@"; exit 1; }

# Congestion map of the top after its clock tree, from a global route that allows congestion
# (the stage itself stops on any overflow), and its picture
CONGESTION_ITERATIONS ?= 5
build/rtu_top/reports/congestion_map.rpt: build/rtu_top/5_cts.odb flow/scripts/congestion_map.tcl flow/rtu_top/routing.tcl
	@STAGE_TIMEOUT=7200 $(FLOW_STAGE) build/rtu_top/logs/congestion_map.log $@ \
	  env $(call backend_env,rtu_top) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) STAGE_INPUT=build/rtu_top/5_cts.odb \
	  openroad -no_init -exit flow/scripts/congestion_map.tcl
	@grep -E '^(Layer|M[0-9]|Total) ' build/rtu_top/logs/congestion_map.log | tail -n 10

runs/rtu_top_congestion.png: build/rtu_top/reports/congestion_map.rpt tools/congestion_picture.py
	@$(PYTHON_EXE) tools/congestion_picture.py $< build/rtu_top/reports/congestion_blocks.txt $@ \
	  $$(cat build/rtu_top/reports/congestion_die.txt)

# picture of the routed tile
runs/rtu_tile_routed.png: build/rtu_tile/6_final.odb flow/scripts/routed_picture.py
	@$(FLOW_STAGE) build/rtu_tile/logs/routed_picture.log $@ \
	  env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/routed_picture.py build/rtu_tile/6_final.def $@ \
	  $(FLOW_HOME)/platforms/asap7

# picture of the routed top, its tiles drawn as outlines
runs/rtu_top_routed.png: build/rtu_top/6_final.odb flow/scripts/routed_picture.py $(ROUTED_VIEWS)/rtu_tile.lef
	@$(FLOW_STAGE) build/rtu_top/logs/routed_picture.log $@ \
	  env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/routed_picture.py build/rtu_top/6_final.def $@ \
	  $(FLOW_HOME)/platforms/asap7 $(ROUTED_VIEWS)/rtu_tile.lef

# targets by level and stage
.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds tile-views-routed tile-routed-picture
.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-congestion-map top-routed-picture
tile-cts: build/rtu_tile/5_cts.odb
tile-global-route: build/rtu_tile/6_global_route.odb
tile-route: build/rtu_tile/6_route.odb
tile-eco: build/rtu_tile/6_eco.odb
tile-final: build/rtu_tile/6_final.odb
tile-gds: build/rtu_tile/6_final.gds
tile-views-routed: $(ROUTED_VIEWS)/rtu_tile.lef
tile-routed-picture: runs/rtu_tile_routed.png
top-cts: build/rtu_top/5_cts.odb
top-global-route: build/rtu_top/6_global_route.odb
top-congestion-map: runs/rtu_top_congestion.png
top-route: build/rtu_top/6_route.odb
top-eco: build/rtu_top/6_eco.odb
top-final: build/rtu_top/6_final.odb
top-gds: build/rtu_top/6_final.gds
top-routed-picture: runs/rtu_top_routed.png
