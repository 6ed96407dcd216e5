# Top-level testbench of rtu_top, built with Verilator in build/bench

BENCH_BUILD ?= build/bench
BENCH_PROGRAM := $(BENCH_BUILD)/obj/rtu_tb
BENCH_PERIOD_NS := 1.111
BENCH_RUNS := workload backpressure double_hit kill_reinstall overflow donation slow_cache core_reset core_reset_short fabric_reset registers axis boxes

BENCH_RTL := rtl/rtu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_TB := tb/rtu_tb_pkg.sv tb/rtu_tb_node_cache.sv tb/rtu_tb_intersect.sv tb/rtu_tb_hold_check.sv tb/rtu_tb.sv

# Same options as the sign-off build: warnings stop nothing, and unset state starts random.
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --no-skip-identical -j 4

# A run passes when its last line before Verilator's closing report is BENCH PASS and no line reports a failure.
define bench_run
start=$$(date +%s.%N); \
./$(BENCH_PROGRAM) +verilator+seed+1 +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$(1).log 2>&1; \
code=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(sed -e '/^- .*Verilog \$$finish/,$$d' -e '/^- S i m u l a t i o n/,$$d' $(BENCH_BUILD)/$(1).log | grep -v -e '^FIGURE ' -e '^ *$$' | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(BENCH_BUILD)/$(1).log; then \
  verdict=PASS; else verdict=FAIL; fi; \
printf '%-16s %s %6.2f s\n' $(1) $$verdict $$seconds; \
grep -h '^FIGURE' $(BENCH_BUILD)/$(1).log | sed 's/^/  /'; \
[ $$verdict = PASS ]
endef

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --top-module rtu_tb -Mdir $(BENCH_BUILD)/obj -o rtu_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '^%Error' $(BENCH_BUILD)/build.log; exit 1; }

# Every run, one after the other, with the total time. A run that fails and
# stands in signoff/pending is a listed miss: it is printed and counted, but
# does not fail the target. Sign-off's runs (design.json) stand there as
# rtu_top:bench:run/test=NAME. core_reset_short is not among them, since a
# failing run stops sign-off's coverage and mutants, so it stands under the
# project's own key bench/NAME.
bench: $(BENCH_PROGRAM)
	@passed=0; failed=0; listed=0; start=$$(date +%s.%N); \
	$(foreach run,$(BENCH_RUNS),if ( $(call bench_run,$(run)) ); then passed=$$((passed + 1)); \
	  elif grep -q -e '^rtu_top:bench:run/test=$(run)[[:space:]]' -e '^bench/$(run)[[:space:]]' signoff/pending; then echo '  listed in signoff/pending'; listed=$$((listed + 1)); \
	  else failed=$$((failed + 1)); fi;) \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'bench: %.1f s in all, %d listed misses\n' $$total $$listed; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	@$(call bench_run,$*)

# Bench at five ray slots, outside CI and sign-off. The build takes a copy of
# the package with RAY_SLOTS at 5 and the result queue at 128 entries, one for
# each of the 80 rays in flight. The sizes derived from RAY_SLOTS follow.
SLOTS5_BUILD ?= build/bench_slots5
SLOTS5_PROGRAM := $(SLOTS5_BUILD)/obj/rtu_tb
SLOTS5_RTL := $(SLOTS5_BUILD)/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(BENCH_RTL))

.PHONY: test-slots5

$(SLOTS5_BUILD)/rtu_pkg.sv: rtl/rtu_pkg.sv
	mkdir -p $(SLOTS5_BUILD)
	sed -e 's/^\( *localparam int RAY_SLOTS =\) 4;/\1 5;/' -e 's/^\( *localparam int RESULT_ENTRIES =\) 64;/\1 128;/' $< > $@
	grep -q '^ *localparam int RAY_SLOTS = 5;' $@ && grep -q '^ *localparam int RESULT_ENTRIES = 128;' $@ \
	  || { echo "rtl/rtu_pkg.sv: RAY_SLOTS and RESULT_ENTRIES could not be set to 5 and 128"; rm -f $@; exit 1; }

$(SLOTS5_PROGRAM): $(SLOTS5_RTL) $(BENCH_TB)
	$(BENCH_VERILATOR) --top-module rtu_tb -Mdir $(SLOTS5_BUILD)/obj -o rtu_tb $(SLOTS5_RTL) $(BENCH_TB) > $(SLOTS5_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '^%Error' $(SLOTS5_BUILD)/build.log; exit 1; }

test-slots5: BENCH_BUILD = $(SLOTS5_BUILD)
test-slots5: BENCH_PROGRAM = $(SLOTS5_PROGRAM)
test-slots5: $(SLOTS5_PROGRAM)
	@$(call bench_run,workload)
