# Physical flow: Yosys and OpenROAD, one script a stage, for rtu_tile and rtu_top.
# A stage reruns when the content of its inputs changes (see flow/scripts/stamp.sh). Its inputs
# include the previous stage's output, so an edit that leaves that output as it was stops there.

FLOW_THREADS ?= 6
# the installed OpenROAD flow scripts and the Python that has the klayout module
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME
FLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_STAGE := flow/scripts/run_stage.sh
FLOW_STAMP := flow/scripts/stamp.sh

RTL_COMMON := rtl/rtu_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_rtu_tile ?= $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
# the tile is a black box at the top, but its sources are parsed for its ports
RTL_rtu_top ?= $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SDC_rtu_tile ?= constraints/rtu_tile/func.sdc
SDC_rtu_top ?= constraints/rtu_top/func.sdc

TILE_VIEWS := build/rtu_tile/views
VIEWS_rtu_tile :=
VIEWS_rtu_top := $(TILE_VIEWS)/rtu_tile.lef

# the top's floorplan waits for the tile's views
build/rtu_top/2_floorplan.stamp: $(TILE_VIEWS)/rtu_tile.lef

SYNTH_SCRIPTS := flow/scripts/synth.tcl flow/scripts/platform.tcl flow/scripts/clock_gate_map.v \
	flow/scripts/abc_delay.script
SESSION_SCRIPTS := flow/scripts/load.tcl flow/scripts/platform.tcl
# Back-end settings are read by every session but used only from the clock tree on, so only those
# stages hash them.

flow_env = LEVEL_DIR=flow/$(1) BUILD_DIR=build/$(1) LIB_DIR=build/$(1)/lib THREADS=$(FLOW_THREADS) \
	SDC_FILE=$(SDC_$(1)) BLOCK_VIEWS=$(TILE_VIEWS) FLOW_HOME=$(FLOW_HOME)

.PRECIOUS: build/%/lib/.unpacked build/%/1_synth.stamp build/%/1_synth.v
.PRECIOUS: build/%/2_floorplan.stamp build/%/2_floorplan.odb build/%/3_pdn.stamp build/%/3_pdn.odb
.PRECIOUS: build/%/4_place.stamp build/%/4_place.odb

.PHONY: FORCE
FORCE:

# Liberty unpacked once a level for Yosys and ABC
build/%/lib/.unpacked:
	@mkdir -p $(@D)
	@for vt in LVT RVT SLVT; do for corner in SS FF; do \
	  for file in $(FLOW_LIBS)/asap7sc7p5t_{AO,OA,SIMPLE}_$${vt}_$${corner}_nldm_211120.lib.gz \
	              $(FLOW_LIBS)/asap7sc7p5t_INVBUF_$${vt}_$${corner}_nldm_220122.lib.gz; do \
	    gunzip -c $$file > $(@D)/$$(basename $$file .gz) || exit 1; done; \
	  cp $(FLOW_LIBS)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(@D)/ || exit 1; \
	done; done
	@touch $@

# synthesis
build/%/1_synth.stamp: FORCE
	@STAMP_SETTINGS="$(RTL_$*)" $(FLOW_STAMP) $@ $(RTL_$*) $(SYNTH_SCRIPTS) flow/$*/settings.tcl

build/%/1_synth.v: build/%/1_synth.stamp build/%/lib/.unpacked
	@$(FLOW_STAGE) build/$*/logs/1_synth.log $@ \
	  env $(call flow_env,$*) RTL_FILES="$(RTL_$*)" yosys -c flow/scripts/synth.tcl

# floorplan
build/%/2_floorplan.stamp: build/%/1_synth.v FORCE
	@STAMP_SETTINGS="$(SDC_$*)" $(FLOW_STAMP) $@ build/$*/1_synth.v $(SESSION_SCRIPTS) \
	  flow/scripts/floorplan.tcl flow/$*/settings.tcl flow/$*/floorplan.tcl flow/$*/pins.tcl $(wildcard flow/$*/check_blocks.tcl) \
	  $(SDC_$*) $(if $(VIEWS_$*),$(TILE_VIEWS)/views.stamp)

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	@$(FLOW_STAGE) build/$*/logs/2_floorplan.log $@ \
	  env $(call flow_env,$*) STAGE_INPUT=build/$*/1_synth.v openroad -no_init -exit flow/scripts/floorplan.tcl

# power grid
build/%/3_pdn.stamp: build/%/2_floorplan.odb FORCE
	@$(FLOW_STAMP) $@ build/$*/2_floorplan.odb $(SESSION_SCRIPTS) flow/scripts/pdn.tcl \
	  flow/scripts/check_supply.tcl flow/$*/pdn.tcl

build/%/3_pdn.odb: build/%/3_pdn.stamp
	@$(FLOW_STAGE) build/$*/logs/3_pdn.log $@ \
	  env $(call flow_env,$*) STAGE_INPUT=build/$*/2_floorplan.odb openroad -no_init -exit flow/scripts/pdn.tcl

# placement
build/%/4_place.stamp: build/%/3_pdn.odb FORCE
	@STAMP_SETTINGS="$(SDC_$*)" $(FLOW_STAMP) $@ build/$*/3_pdn.odb $(SESSION_SCRIPTS) \
	  flow/scripts/place.tcl flow/scripts/scan_chains.tcl flow/scripts/check_supply.tcl flow/scripts/check_timing_setup.tcl \
	  flow/$*/settings.tcl $(wildcard flow/$*/place_*.tcl) $(SDC_$*) $(wildcard flow/$*/check_blocks.tcl)

build/%/4_place.odb: build/%/4_place.stamp
	@$(FLOW_STAGE) build/$*/logs/4_place.log $@ \
	  env $(call flow_env,$*) STAGE_INPUT=build/$*/3_pdn.odb openroad -no_init -exit flow/scripts/place.tcl

# the tile's abstract and timing views for the top, one corner a session
$(TILE_VIEWS)/views.stamp: build/rtu_tile/4_place.odb FORCE
	@STAMP_SETTINGS="$(SDC_rtu_tile)" $(FLOW_STAMP) $@ build/rtu_tile/4_place.odb \
	  $(SESSION_SCRIPTS) flow/scripts/views.tcl $(SDC_rtu_tile)

# sign-off reads the typical view too, also in its early runs of the top
$(TILE_VIEWS)/rtu_tile.lef: $(TILE_VIEWS)/views.stamp build/rtu_tile/lib/.unpacked_TT
	@for corner in SS TT FF; do \
	  $(FLOW_STAGE) build/rtu_tile/logs/5_views_$$corner.log $(TILE_VIEWS)/rtu_tile_$$corner.lib \
	    env $(call flow_env,rtu_tile) CORNER=$$corner VIEWS_DIR=$(TILE_VIEWS) STAGE_INPUT=build/rtu_tile/4_place.odb \
	    openroad -no_init -exit flow/scripts/views.tcl || exit 1; \
	done
	@test -s $@ || { echo "no abstract $@"; exit 1; }

# pictures of the placed levels
runs/%_placed.png: build/%/4_place.odb flow/scripts/picture.py
	@$(FLOW_STAGE) build/$*/logs/picture.log $@ \
	  env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/scripts/picture.py build/$*/4_place.def $@ \
	  $(FLOW_HOME)/platforms/asap7 $(VIEWS_$*)

# cell counts at 3, 5 and 6 ray slots, beside the main synthesis at 4
build/rtu_tile/slots.txt: build/rtu_tile/1_synth.v
	@for slots in 3 5 6; do \
	  mkdir -p build/rtu_tile/slots_$$slots; \
	  sed -E "s/(RAY_SLOTS *= *)[0-9]+/\1$$slots/" rtl/rtu_pkg.sv > build/rtu_tile/slots_$$slots/rtu_pkg.sv; \
	  grep -q "RAY_SLOTS = $$slots;" build/rtu_tile/slots_$$slots/rtu_pkg.sv || { echo "RAY_SLOTS not set"; exit 1; }; \
	  $(FLOW_STAGE) build/rtu_tile/slots_$$slots/synth.log build/rtu_tile/slots_$$slots/1_synth.v \
	    env $(call flow_env,rtu_tile) BUILD_DIR=build/rtu_tile/slots_$$slots \
	    RTL_FILES="$(patsubst rtl/rtu_pkg.sv,build/rtu_tile/slots_$$slots/rtu_pkg.sv,$(RTL_rtu_tile))" \
	    yosys -c flow/scripts/synth.tcl & \
	done; wait
	@{ printf 'slots cells area_um2\n'; \
	  for slots in 3 4 5 6; do dir=build/rtu_tile/slots_$$slots; [ $$slots = 4 ] && dir=build/rtu_tile; \
	    test -s $$dir/synth_stat.txt || exit 1; \
	    printf '%s %s %s\n' $$slots $$(awk '$$1=="cells"{print $$2}' $$dir/synth_stat.txt) \
	      $$(awk '$$1=="area_um2"{print $$2}' $$dir/synth_stat.txt); done; } > $@
	@cat $@

# targets by level and stage
.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-views tile-picture tile-slots
.PHONY: top-synth top-floorplan top-pdn top-place top-picture flow-pictures
tile-synth: build/rtu_tile/1_synth.v
tile-floorplan: build/rtu_tile/2_floorplan.odb
tile-pdn: build/rtu_tile/3_pdn.odb
tile-place: build/rtu_tile/4_place.odb
tile-views: $(TILE_VIEWS)/rtu_tile.lef
tile-picture: runs/rtu_tile_placed.png
tile-slots: build/rtu_tile/slots.txt
top-synth: build/rtu_top/1_synth.v
top-floorplan: build/rtu_top/2_floorplan.odb
top-pdn: build/rtu_top/3_pdn.odb
top-place: build/rtu_top/4_place.odb
top-picture: runs/rtu_top_placed.png
flow-pictures: tile-picture top-picture
