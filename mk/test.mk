# The test command: reference model, box-test vectors and every testbench run
.PHONY: test
test: check-model check-box bench
