# Floorplan and scan targets of the placed levels and the flow's settings

CHECK_LEVELS ?= tile top

.PHONY: check-targets check-targets-tile
check-targets:
	CHECK_LEVELS="$(CHECK_LEVELS)" openroad -no_init -no_splash -exit tools/check_targets.tcl

check-targets-tile:
	CHECK_LEVELS=tile openroad -no_init -no_splash -exit tools/check_targets.tcl
