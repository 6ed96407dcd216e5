# make signoff: every level built to GDS and its hand-off set, sign-off of the tile and the top, the project's
# own checks, and one summary. Stages are redone only where their inputs' content changed, so
# from a clean checkout (or after make signoff-clean) it rebuilds every level, which takes hours
# and runs outside CI, and on a current build it only judges.
#
# The record check of sign-off compares each run's main figures with runs/signoff.csv
# (columns name, figure, value: one row a level and figure), which sign-off writes itself.
# After a change that moves the figures, run make signoff-judge SIGNOFF_RECORD=1 on the built
# levels and commit the file. Until a row exists for a level, its record check fails.

# cores of each level's sign-off run. The levels run one after the other, the tile first: the
# top's levels check needs the tile's finished run on the same GDS, and a top run started beside
# the tile's failed it ('no run of its own has judged this GDS'). The top's takes about two hours.
SIGNOFF_CORES_rtu_tile ?= 12
SIGNOFF_CORES_rtu_top ?= 12
SIGNOFF_RECORD ?=
SIGNOFF_OUT ?= build/signoff
# extra options of each sign-off run while working, such as --only timing
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := rtu_tile rtu_top
SIGNOFF_CHECKS := check-scan check-four-state check-flat-timing check-targets-final
SIGNOFF_LOGS = $(CHECK_BUILD)/signoff
SIGNOFF_RESULTS = $(SIGNOFF_LOGS)/results.txt

.PHONY: signoff signoff-clean signoff-build signoff-judge

signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory signoff-judge

signoff-clean:
	rm -rf $(addprefix build/,$(SIGNOFF_LEVELS)) $(addprefix $(SIGNOFF_OUT)/,$(SIGNOFF_LEVELS)) $(CHECK_BUILD)

# the tile to GDS and its views, then the top, then both levels' hand-off sets
signoff-build:
	$(MAKE) tile-gds tile-views-routed
	$(MAKE) top-gds
	$(MAKE) handoff

# Sign-off of each level in turn, then every own check, on what is built. A level whose
# only failures stand in signoff/pending is OPEN, and an own check's listed misses do not fail
# it, so both count as listed; anything else that fails, fails the target.
signoff-judge:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_RESULTS)
	@$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml -j $(SIGNOFF_CORES_$(level)) \
	  --out $(SIGNOFF_OUT)/$(level) $(if $(SIGNOFF_RECORD),--record) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/$(level).log 2>&1;) true
	@for level in $(SIGNOFF_LEVELS); do \
	  cat $(SIGNOFF_LOGS)/$$level.log; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_LOGS)/$$level.log | tail -n 1 | cut -d' ' -f2); \
	  case "$$verdict" in PASS) result=PASS;; OPEN) result=LISTED;; *) result=FAIL;; esac; \
	  echo "signoff_$$level $$result SIGNOFF $${verdict:-none}" >> $(SIGNOFF_RESULTS); \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(SIGNOFF_LOGS)/$$check.log; \
	  status=$${PIPESTATUS[0]}; \
	  listed=$$(grep -c -E '^LISTED' $(SIGNOFF_LOGS)/$$check.log); \
	  if [ $$status -ne 0 ]; then result=FAIL; elif [ $$listed -gt 0 ]; then result=LISTED; else result=PASS; fi; \
	  echo "$$check $$result $$listed listed" >> $(SIGNOFF_RESULTS); \
	done
	@echo; echo "make signoff summary"; \
	while read -r step result detail; do printf '  %-22s %-7s %s\n' $$step $$result "$$detail"; done < $(SIGNOFF_RESULTS); \
	failed=$$(grep -c ' FAIL ' $(SIGNOFF_RESULTS)); listed=$$(grep -c ' LISTED ' $(SIGNOFF_RESULTS)); \
	if [ $$failed -eq 0 ] && [ $$listed -eq 0 ]; then echo "signed off: every level passes sign-off and every own check passes"; \
	else echo "not signed off: $$failed steps failed, $$listed with listed misses"; fi; \
	[ $$failed -eq 0 ]
