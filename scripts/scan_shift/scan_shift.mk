# scan shift simulation of the gate-level netlist through every chain

SCAN_SHIFT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# netlist, chain order and work directory, relative to the repository
SCAN_NETLIST ?= build/views/sra_aligner.v
SCAN_ORDER ?= build/layout/scan_order.txt
SCAN_SHIFT_WORK ?= build/scan_shift
SCAN_SHIFT_RUN := SCAN_NETLIST=$(SCAN_NETLIST) SCAN_ORDER=$(SCAN_ORDER) SCAN_SHIFT_WORK=$(SCAN_SHIFT_WORK) \
  bash $(SCAN_SHIFT_DIR)/run.sh

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	$(SCAN_SHIFT_RUN)

# Every self-test case must fail. The cases are a broken chain link, a tied
# scan input, a missing netlist, and order files that are one flop short, put a
# chain on the wrong clock, swap two flops, leave out a chain, contain an
# unreadable line or are missing.
scan-shift-selftest:
	$(SCAN_SHIFT_RUN) --selftest
