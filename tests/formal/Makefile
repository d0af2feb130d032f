# Formal checks

WORK ?= ../../build/bench/formal

.PHONY: prove
prove:
	mkdir -p $(WORK)
	sby -f -d $(WORK)/saturating_adder saturating_adder.sby
