# Sandfish-SRA subband reference aligner
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/sra_aligner.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/fourstate/fourstate.mk
include scripts/scan_shift/scan_shift.mk
include eco/eco.mk

PLACED_ODB := build/flow/3_3_place_dp.odb

.PHONY: help coefficients cases-check unit bench ring-address-gate function early ci signoff ir-sources

help:
	@echo "make ci          the checks that CI runs"
	@echo "make bench       the top-level testbench on the RTL"
	@echo "make unit        the unit tests"
	@echo "make ring-address-gate  proof that the surviving mutant is equivalent"
	@echo "make function    signoff lock, design, bench and mutants"
	@echo "make fourstate   four-state gate-level run of the synthesized netlist after reset"
	@echo "make place       synthesis through detailed placement"
	@echo "make signoff     the layout to GDS, the hand-off views, the own checks and the whole sign-off"

# generated sources
coefficients:
	python3 model/coefficients.py

cases-check:
	python3 model/scenarios.py --check

# simulation
unit:
	bash tests/unit/run_front.sh
	bash tests/unit/run_weight.sh
	bash tests/unit/run_back.sh

bench:
	bash tb/run_bench.sh

# proof that the surviving mutant of the ring 5 address gate is equivalent
ring-address-gate:
	bash tests/formal/ring_address_gate/run.sh build/formal/ring_address_gate

# sign-off
function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

# checks that CI runs
ci:
	$(MAKE) unit
	$(MAKE) cases-check
	$(MAKE) ring-address-gate
	$(MAKE) function
	$(MAKE) eco-saturation-unit
	$(MAKE) eco-saturation-function
	$(MAKE) place SRA_THREADS=8
	$(MAKE) flow-check
	$(MAKE) floorplan-check
	$(MAKE) early

# whole sign-off
# Release 1.3 is built first. Its sign-off then runs beside the saturation ECO
# of release 1.4, which starts from its final database, and the ECO's own
# sign-off runs beside the own checks of both. The checks in OWN_CHECKS and
# ECO_OWN_CHECKS each run to the end. A failing check must be listed in
# signoff/pending under its target name, and signoff gives the verdict.
OWN_CHECKS := routed-clock-report scan-shift fourstate views-check
ECO_OWN_CHECKS := eco-saturation-routed-clock-report eco-saturation-scan-shift eco-saturation-fourstate \
  eco-saturation-views-check

ir-sources: $(SRA_LAYOUT_DIR)/6_final.odb
	IR_SOURCES_ODB=$< IR_SOURCES_TOML=signoff/power_sources.toml openroad -no_init -exit scripts/ir_sources.tcl

own_checks = for check in $(1); do \
	  if $(MAKE) $$check; then \
	    echo "own check $$check: pass"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "own check $$check: FAIL, listed in signoff/pending"; \
	  else \
	    echo "own check $$check: FAIL"; status=1; \
	  fi; \
	done

# ECO_SATURATION=0 signs off release 1.3 alone: its sign-off runs beside its
# own checks, and the ECO of release 1.4 is not built.
ECO_SATURATION ?= 1

signoff:
	@echo "make signoff: release 1.3 stages from $$(date -u +%H:%M:%S)"
	$(MAKE) final-report gds views ir-sources SRA_THREADS=8
ifeq ($(ECO_SATURATION),0)
	@status=0; mkdir -p build/signoff; \
	echo "make signoff: release 1.3 sign-off beside its own checks from $$(date -u +%H:%M:%S)"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record > build/signoff/sra_aligner.log 2>&1 & \
	release_pid=$$!; \
	$(call own_checks,$(OWN_CHECKS)); \
	wait $$release_pid || status=1; \
	cat build/signoff/sra_aligner.log; \
	echo "make signoff: done at $$(date -u +%H:%M:%S)"; \
	exit $$status
else
	@status=0; mkdir -p build/signoff; \
	echo "make signoff: release 1.3 sign-off and the ECO from $$(date -u +%H:%M:%S)"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record > build/signoff/sra_aligner.log 2>&1 & \
	release_pid=$$!; \
	$(MAKE) eco-saturation eco-saturation-final-report ECO_THREADS=8 || status=1; \
	wait $$release_pid || status=1; \
	echo "make signoff: ECO sign-off beside the own checks from $$(date -u +%H:%M:%S)"; \
	signoff run $(ECO_SATURATION_CONFIG) -j $(SIGNOFF_JOBS) --record > build/signoff/sra_aligner_saturation.log 2>&1 & \
	eco_pid=$$!; \
	$(call own_checks,$(OWN_CHECKS)); \
	$(call own_checks,$(ECO_OWN_CHECKS)); \
	wait $$eco_pid || status=1; \
	cat build/signoff/sra_aligner.log build/signoff/sra_aligner_saturation.log; \
	echo "make signoff: done at $$(date -u +%H:%M:%S)"; \
	exit $$status
endif
