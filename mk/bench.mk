# Top-level testbench of rtu_top, built with Verilator in build/bench

BENCH_BUILD := build/bench
BENCH_PROGRAM := $(BENCH_BUILD)/obj/rtu_tb
BENCH_PERIOD_NS := 1.111
BENCH_RUNS := workload backpressure double_hit kill_reinstall overflow donation slow_cache core_reset fabric_reset registers axis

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

# every run, one after the other, with the total time
bench: $(BENCH_PROGRAM)
	@failed=0; start=$$(date +%s.%N); \
	$(foreach run,$(BENCH_RUNS),( $(call bench_run,$(run)) ) || failed=$$((failed + 1));) \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'bench: %d of %d runs failed, %.1f s in all\n' $$failed $(words $(BENCH_RUNS)) $$total; \
	[ $$failed -eq 0 ]

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	@$(call bench_run,$*)
