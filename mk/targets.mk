# Floorplan and scan targets of the placed levels and the flow's settings, and the
# project's own checks of the finished levels: scan shift, four-state reset, flat timing
# and the targets that sign-off does not judge

CHECK_LEVELS ?= tile top
CHECK_BUILD := build/checks
CHECK_THREADS ?= 2

.PHONY: check-targets check-targets-tile check-targets-final
check-targets:
	CHECK_LEVELS="$(CHECK_LEVELS)" openroad -no_init -no_splash -exit tools/check_targets.tcl

check-targets-tile:
	CHECK_LEVELS=tile openroad -no_init -no_splash -exit tools/check_targets.tcl

# the placed targets again, with Vt and hold-buffer shares, clock trees and the IR-drop split
check-targets-final:
	CHECK_FINAL=1 CHECK_LEVELS="tile top" openroad -no_init -no_splash -exit tools/check_targets.tcl

# A check that fails and stands in signoff/pending under KEY is printed as listed
# and does not fail the target. $(call own_check,KEY,COMMAND)
define own_check
if $(2); then echo "PASS   $(1)"; \
elif grep -q '^$(1)[[:space:]]' signoff/pending; then echo "LISTED $(1)"; listed=$$((listed + 1)); \
else echo "FAIL   $(1)"; failed=$$((failed + 1)); fi;
endef

# scan shift through every chain
SCAN_LEVELS ?= rtu_tile rtu_top
SCAN_NETLIST_rtu_tile ?= build/rtu_tile/6_final.v
SCAN_NETLIST_rtu_top ?= build/rtu_top/6_final.v
SCAN_BLOCKS_rtu_top = $(SCAN_NETLIST_rtu_tile)

.PHONY: check-scan check-scan-placed
check-scan:
	@failed=0; listed=0; \
	$(foreach level,$(SCAN_LEVELS),$(call own_check,scan_shift/$(level),SCAN_THREADS=$(CHECK_THREADS) \
	  tools/scan_shift/run.sh $(level) $(CHECK_BUILD)/scan_$(level) $(SCAN_NETLIST_$(level)) $(SCAN_BLOCKS_$(level)))) \
	echo "check-scan: $$failed failed, $$listed listed"; [ $$failed -eq 0 ]

# the same on the placed levels, whose chains are stitched in placement
$(CHECK_BUILD)/%_placed.v: FORCE
	@mkdir -p $(@D)
	@test -s build/$*/4_place.odb || { echo "no placed level: build/$*/4_place.odb"; exit 1; }
	@printf 'read_db build/$*/4_place.odb\nwrite_verilog %s\n' $@ > $(@D)/$*_placed.tcl
	@openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(@D)/$*_placed.tcl > $(@D)/$*_placed.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(@D)/$*_placed.log; rm -f $@; exit 1; }

# The top's shift runs through the placed tile's netlist.
SCAN_PLACED_LEVELS ?= rtu_tile
check-scan-placed: $(CHECK_BUILD)/rtu_tile_placed.v $(if $(filter rtu_top,$(SCAN_PLACED_LEVELS)),$(CHECK_BUILD)/rtu_top_placed.v)
	@$(MAKE) --no-print-directory check-scan SCAN_LEVELS="$(SCAN_PLACED_LEVELS)" \
	  SCAN_NETLIST_rtu_tile=$(CHECK_BUILD)/rtu_tile_placed.v SCAN_NETLIST_rtu_top=$(CHECK_BUILD)/rtu_top_placed.v

# four-state reset of each level's RTL in Icarus
FOUR_STATE_LEVELS ?= rtu_tile rtu_top

.PHONY: check-four-state
check-four-state:
	@failed=0; listed=0; \
	$(foreach level,$(FOUR_STATE_LEVELS),$(call own_check,four_state/$(level),\
	  tools/four_state/run.sh $(level) $(CHECK_BUILD)/four_state_$(level) $(RTL_$(level)))) \
	echo "check-four-state: $$failed failed, $$listed listed"; [ $$failed -eq 0 ]

# flat timing of the top with its sixteen tiles: setup at SS and hold at FF in each mode
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Each session takes about 17 minutes and 17.5 GB, so two run side by side. A session's
# status is 0 when it passes, 1 when it timed the design and found a miss, and 2 when it did
# not time the design, which fails even where the session stands in signoff/pending.
FLAT_JOBS ?= 2
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

$(CHECK_BUILD)/flat/%.status: build/rtu_top/lib/.unpacked
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_RESULT=$(CHECK_BUILD)/flat/$*.txt \
	  timeout 7200 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit tools/flat_timing.tcl \
	  > $(CHECK_BUILD)/flat/$*.log 2>&1; \
	  status=$$?; \
	  if ! grep -q '^flat ' $(CHECK_BUILD)/flat/$*.log; then status=2; elif [ $$status -ne 0 ]; then status=1; fi; \
	  echo $$status > $@

.PHONY: check-flat-timing
check-flat-timing: build/rtu_top/lib/.unpacked
	@rm -rf $(CHECK_BUILD)/flat; mkdir -p $(CHECK_BUILD)/flat
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(foreach session,$(FLAT_SESSIONS),$(CHECK_BUILD)/flat/$(session).status)
	@failed=0; listed=0; \
	$(foreach session,$(FLAT_SESSIONS),grep -E '^(flat |parasitics |FLAT TIMING|Error)' $(CHECK_BUILD)/flat/$(session).log; \
	  status=$$(cat $(CHECK_BUILD)/flat/$(session).status 2>/dev/null); \
	  if [ "$$status" != 0 ] && [ "$$status" != 1 ]; then echo "FAIL   flat_timing/$(session) (not timed)"; failed=$$((failed + 1)); \
	  else $(call own_check,flat_timing/$(session),[ "$$status" = 0 ]) fi;) \
	echo "check-flat-timing: $$failed failed, $$listed listed"; [ $$failed -eq 0 ]
