# Hand-off set of each level, in build/<level>/handoff/: GDS, abstract LEF, Liberty at SS and
# FF, netlist, SPEF, the constraints of both modes and the scan chains. The tile's views are
# the routed tile's, which the top reads too. The top's abstract and models are written here
# from its final database, one corner a session.

HANDOFF_CORNERS := SS FF
TILE_HANDOFF := build/rtu_tile/handoff
TOP_HANDOFF := build/rtu_top/handoff
HANDOFF_FILES = $(addprefix $(1).,gds lef v spef) $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	func.sdc shift.sdc scan_chains.txt

# chains a level must hand off: four a tile, and at the top the tiles' 64 and its own two
HANDOFF_CHAINS_rtu_tile := 4
HANDOFF_CHAINS_rtu_top := 66
HANDOFF_BLOCK_NETLISTS_rtu_tile :=
HANDOFF_BLOCK_NETLISTS_rtu_top := build/rtu_tile/6_final.v

.PRECIOUS: build/%/handoff/scan_chains.txt

# constraints
build/%/handoff/func.sdc: constraints/%/func.sdc
	@mkdir -p $(@D); cp $< $@

build/%/handoff/shift.sdc: constraints/%/shift.sdc
	@mkdir -p $(@D); cp $< $@

# scan chains, traced in the final netlist through the tiles'
build/rtu_top/handoff/scan_chains.txt: build/rtu_tile/6_final.odb
build/%/handoff/scan_chains.txt: build/%/6_final.odb flow/scripts/handoff_chains.sh tools/scan_shift/chains.tcl
	@$(FLOW_STAGE) build/$*/logs/8_handoff_chains.log $@ \
	  env THREADS=$(FLOW_THREADS) flow/scripts/handoff_chains.sh $* $@ $(HANDOFF_CHAINS_$*) \
	  build/$*/6_final.v $(HANDOFF_BLOCK_NETLISTS_$*)
	@tail -n $(HANDOFF_CHAINS_$*) $@ | awk '{ flops += $$2 } END { print NR " chains, " flops " scan flops" }'

# the tile's routed views and final outputs
$(TILE_HANDOFF)/rtu_tile.gds: build/rtu_tile/6_final.gds
	@mkdir -p $(@D); cp $< $@

$(TILE_HANDOFF)/rtu_tile%: $(ROUTED_VIEWS)/rtu_tile.lef
	@mkdir -p $(@D); cp $(ROUTED_VIEWS)/$(@F) $@

# the top's abstract and timing models
build/rtu_top/handoff_views.stamp: build/rtu_top/6_final.odb FORCE
	@STAMP_SETTINGS="$(SDC_rtu_top) $(HANDOFF_CORNERS)" $(FLOW_STAMP) $@ build/rtu_top/6_final.odb \
	  build/rtu_top/6_final.spef $(SESSION_SCRIPTS) flow/scripts/handoff_views.tcl $(SDC_rtu_top) \
	  $(call backend_view_files,rtu_top)

$(TOP_HANDOFF)/rtu_top.lef: build/rtu_top/handoff_views.stamp
	@for corner in $(HANDOFF_CORNERS); do \
	  $(FLOW_STAGE) build/rtu_top/logs/8_handoff_$$corner.log $(TOP_HANDOFF)/rtu_top_$$corner.lib \
	    env $(call flow_env,rtu_top) $(call backend_views,rtu_top) CORNER=$$corner HANDOFF_DIR=$(TOP_HANDOFF) \
	    STAGE_INPUT=build/rtu_top/6_final.odb SPEF_FILE=build/rtu_top/6_final.spef \
	    openroad -no_init -exit flow/scripts/handoff_views.tcl || { rm -f $@; exit 1; }; \
	  grep '^handoff:' build/rtu_top/logs/8_handoff_$$corner.log; \
	done
	@test -s $@ || { echo "no abstract $@"; exit 1; }

$(addprefix $(TOP_HANDOFF)/rtu_top,$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): $(TOP_HANDOFF)/rtu_top.lef

# the top's final outputs
$(TOP_HANDOFF)/rtu_top.gds: build/rtu_top/6_final.gds
	@mkdir -p $(@D); cp $< $@

$(TOP_HANDOFF)/rtu_top.v $(TOP_HANDOFF)/rtu_top.spef: build/rtu_top/6_final.odb
	@mkdir -p $(@D); cp build/rtu_top/6_final$(suffix $@) $@

.PHONY: handoff tile-handoff top-handoff
tile-handoff: $(addprefix $(TILE_HANDOFF)/,$(call HANDOFF_FILES,rtu_tile))
top-handoff: $(addprefix $(TOP_HANDOFF)/,$(call HANDOFF_FILES,rtu_top))
handoff: tile-handoff top-handoff
	@ls -l $(TILE_HANDOFF) $(TOP_HANDOFF)
