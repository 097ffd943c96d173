# Saturation ECO of release 1.4 on the final database of release 1.3

ECO_SATURATION := build/eco_saturation
ECO_SATURATION_PATCH := eco/saturation.patch
ECO_SATURATION_LAYOUT := $(ECO_SATURATION)/layout
ECO_SATURATION_VIEWS := $(ECO_SATURATION)/views
ECO_SATURATION_CONFIG := signoff/sra_aligner_saturation.toml
ECO_THREADS ?= 6

# patched copy
# The copy holds the RTL, model, testbench, case files, unit tests and flow
# scripts with the patch applied. Its design.json names the copy's files.
ECO_SATURATION_COPIED := rtl model tb tests flow design.json
ECO_SATURATION_SOURCES := $(shell find rtl model tb tests flow -type f -not -path '*/__pycache__/*' | sort) design.json

$(ECO_SATURATION)/design.json: $(ECO_SATURATION_PATCH) eco/copy_design.py $(ECO_SATURATION_SOURCES)
	@mkdir -p $(@D)
	@$(call sra_on_change,echo "eco saturation: applying $(ECO_SATURATION_PATCH) to a copy in $(@D)" \
	  && rm -rf $(addprefix $(@D)/,$(ECO_SATURATION_COPIED)) \
	  && cp -r $(ECO_SATURATION_COPIED) $(@D)/ \
	  && find $(@D) -name __pycache__ -prune -exec rm -rf {} + \
	  && patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $(ECO_SATURATION_PATCH) \
	  && python3 eco/copy_design.py $(@D))

# synthesis of the copy with the release's script, for equivalence only
ECO_SATURATION_SYNTH := $(ECO_SATURATION)/orfs/results/asap7/sra_aligner/base/1_2_yosys.v

$(ECO_SATURATION_SYNTH): $(ECO_SATURATION)/design.json
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SATURATION))/flow/config.mk \
	  WORK_HOME=$(abspath $(ECO_SATURATION))/orfs NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(SRA_DONT_USE)' synth

# the ECO on release 1.3's final database
ECO_SATURATION_ENV := SRA_FLOW_DIR=$(SRA_FLOW_DIR) SRA_THREADS=$(ECO_THREADS) SRA_DONT_USE='$(SRA_DONT_USE)'
ECO_SATURATION_STAGE := $(ECO_SATURATION_ENV) SRA_BUILD_DIR=$(abspath $(ECO_SATURATION_LAYOUT)) \
  $(SRA_FLOW_DIR)/run_stage.sh

$(ECO_SATURATION_LAYOUT)/5_3_eco.odb: eco/saturation.sh eco/saturation.tcl eco/held_route.tcl \
  eco/guided_route.tcl eco/timing_round.tcl eco/hold_round.tcl \
  eco/route_check.tcl eco/new_markers.py $(SRA_LAYOUT_DIR)/6_final.odb $(SRA_LAYOUT_DIR)/scan_order.txt \
  $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@mkdir -p $(@D)
	@$(call sra_on_change,$(ECO_SATURATION_ENV) bash eco/saturation.sh $(SRA_LAYOUT_DIR)/6_final.odb \
	  $(SRA_LAYOUT_DIR)/scan_order.txt $(@D))

$(ECO_SATURATION_LAYOUT)/scan_order.txt: $(ECO_SATURATION_LAYOUT)/5_3_eco.odb ;

$(ECO_SATURATION_LAYOUT)/6_final.odb: $(SRA_FLOW_DIR)/final.tcl $(ECO_SATURATION_LAYOUT)/5_3_eco.odb \
  $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@$(ECO_SATURATION_STAGE) $< $@ $(filter-out $<,$^)

$(ECO_SATURATION_LAYOUT)/6_final.spef: $(ECO_SATURATION_LAYOUT)/6_final.odb ;

$(ECO_SATURATION_LAYOUT)/final_summary_%.txt: $(SRA_FLOW_DIR)/final_report.tcl $(ECO_SATURATION_LAYOUT)/6_final.odb \
  $(ECO_SATURATION_LAYOUT)/6_final.spef $(SRA_FLOW_DIR)/%.sdc $(SRA_SESSION)
	@SRA_REPORT_MODE=$* $(ECO_SATURATION_STAGE) $< $@ $(filter-out $<,$^)

$(ECO_SATURATION_LAYOUT)/clock_report.txt: scripts/clock_report.tcl $(ECO_SATURATION_LAYOUT)/6_final.odb \
  $(ECO_SATURATION_LAYOUT)/6_final.spef $(SRA_FLOW_DIR)/arrivals.tcl $(SRA_SESSION)
	$(ECO_SATURATION_ENV) SRA_BUILD_DIR=$(abspath $(ECO_SATURATION_LAYOUT)) \
	  CLOCK_REPORT_ODB=$(ECO_SATURATION_LAYOUT)/6_final.odb CLOCK_REPORT_SPEF=$(ECO_SATURATION_LAYOUT)/6_final.spef \
	  CLOCK_REPORT_TABLE=$@.new openroad -no_init -exit $< > $(ECO_SATURATION_LAYOUT)/logs/clock_report.log 2>&1; \
	  status=$$?; cat $@.new; mv $@.new $@; exit $$status

# views of the ECO database
ECO_SATURATION_VIEWS_VARS := SRA_FINAL_ODB=$(ECO_SATURATION_LAYOUT)/6_final.odb SRA_VIEWS_DIR=$(ECO_SATURATION_VIEWS) \
  SRA_SCAN_ORDER=$(ECO_SATURATION_LAYOUT)/scan_order.txt SRA_THREADS=$(ECO_THREADS)

.PHONY: eco-saturation eco-saturation-copy eco-saturation-synth eco-saturation-final-report \
  eco-saturation-routed-clock-report eco-saturation-scan-shift eco-saturation-fourstate \
  eco-saturation-views-check eco-saturation-unit eco-saturation-function eco-saturation-signoff

eco-saturation-copy: $(ECO_SATURATION)/design.json

eco-saturation-synth: $(ECO_SATURATION_SYNTH)

eco-saturation: $(ECO_SATURATION_LAYOUT)/6_final.odb $(ECO_SATURATION_SYNTH)
	$(MAKE) gds views $(ECO_SATURATION_VIEWS_VARS)

eco-saturation-final-report: $(ECO_SATURATION_LAYOUT)/final_summary_func.txt \
  $(ECO_SATURATION_LAYOUT)/final_summary_shift.txt

# own checks on the ECO database
eco-saturation-routed-clock-report: $(ECO_SATURATION_LAYOUT)/clock_report.txt

eco-saturation-scan-shift: eco-saturation
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_SATURATION_VIEWS)/sra_aligner.v \
	  SCAN_ORDER=$(ECO_SATURATION_LAYOUT)/scan_order.txt SCAN_SHIFT_WORK=$(ECO_SATURATION)/scan_shift

eco-saturation-fourstate: eco-saturation
	FOURSTATE_NETLIST=$(ECO_SATURATION_VIEWS)/sra_aligner.v FOURSTATE_STITCHED=1 bash scripts/fourstate/run.sh

eco-saturation-views-check: eco-saturation
	$(MAKE) views-check $(ECO_SATURATION_VIEWS_VARS)

# unit tests and sign-off checks of the copy
eco-saturation-unit: $(ECO_SATURATION)/design.json
	python3 $(ECO_SATURATION)/model/scenarios.py --check
	bash $(ECO_SATURATION)/tests/unit/run_front.sh
	bash $(ECO_SATURATION)/tests/unit/run_weight.sh
	bash $(ECO_SATURATION)/tests/unit/run_back.sh

eco-saturation-function: $(ECO_SATURATION)/design.json
	signoff run $(ECO_SATURATION_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco_function
