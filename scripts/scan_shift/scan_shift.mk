# scan shift simulation of the gate-level netlist through every chain

SCAN_SHIFT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: scan-shift scan-shift-selftest

# SCAN_NETLIST and SCAN_CHAINS select another netlist and chain plan
scan-shift:
	bash $(SCAN_SHIFT_DIR)/run.sh

# a broken chain link, a tied scan input, a plan one flop short, a plan with a
# chain on the wrong clock, a plan without a chain and a missing netlist, all of
# which must fail
scan-shift-selftest:
	bash $(SCAN_SHIFT_DIR)/run.sh --selftest
