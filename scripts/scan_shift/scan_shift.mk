# scan shift simulation of the gate-level netlist through every chain

SCAN_SHIFT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# netlist, chain order and work folder, relative to the repository
SCAN_NETLIST ?= build/views/sra_aligner.v
SCAN_ORDER ?= build/layout/scan_order.txt
SCAN_SHIFT_WORK ?= build/scan_shift
SCAN_SHIFT_RUN := SCAN_NETLIST=$(SCAN_NETLIST) SCAN_ORDER=$(SCAN_ORDER) SCAN_SHIFT_WORK=$(SCAN_SHIFT_WORK) \
  bash $(SCAN_SHIFT_DIR)/run.sh

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	$(SCAN_SHIFT_RUN)

# A broken chain link, a tied scan input, and order files one flop short, with
# a chain on the wrong clock, with two flops swapped, without a chain, with an
# unreadable line or missing, and a missing netlist. Every one must fail.
scan-shift-selftest:
	$(SCAN_SHIFT_RUN) --selftest
