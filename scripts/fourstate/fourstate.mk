# four-state gate-level check of the synthesized netlist

FOURSTATE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: fourstate fourstate-selftest

fourstate:
	bash $(FOURSTATE_DIR)/run.sh

# the same check on a netlist and on a stimulus without a core reset, which
# must both fail
fourstate-selftest:
	bash $(FOURSTATE_DIR)/run.sh --selftest
