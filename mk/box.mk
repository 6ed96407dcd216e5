# Box-test unit check against the reference model's vectors

BOX_BUILD := build/box
BOX_CASES := tests/cases/box_vectors
BOX_SOURCES := $(sort $(wildcard rtl/tile/fp24_*.sv)) rtl/tile/box_test.sv tests/box_test/box_test_tb.sv
BOX_BENCH := $(BOX_BUILD)/bench/Vbox_test_tb

.PHONY: check-box
check-box: $(BOX_BENCH) $(BOX_CASES)/inputs.hex $(BOX_CASES)/expected.hex
	$(BOX_BENCH) +inputs=$(BOX_CASES)/inputs.hex +expected=$(BOX_CASES)/expected.hex

$(BOX_BENCH): $(BOX_SOURCES)
	mkdir -p $(BOX_BUILD)/bench
	verilator --binary --timing -Wall -Wno-DECLFILENAME -j 2 \
	  --top-module box_test_tb -Mdir $(BOX_BUILD)/bench -o Vbox_test_tb $(BOX_SOURCES)
