# sra_aligner physical flow, synthesis to hand-off views

SRA_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRA_REPO_DIR := $(abspath $(SRA_FLOW_DIR)/..)
SRA_BUILD_DIR := $(SRA_REPO_DIR)/build/flow
SRA_THREADS ?= 3

# The platform sets DONT_USE_CELLS itself, so this list goes on the make
# command line. DFFHQx4 has no scan twin.
SRA_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# synthesis in ORFS
SRA_ORFS_WORK := $(SRA_BUILD_DIR)/orfs
SRA_SYNTH_ODB := $(SRA_ORFS_WORK)/results/asap7/sra_aligner/base/1_synth.odb
SRA_SYNTH_STAT := $(SRA_ORFS_WORK)/reports/asap7/sra_aligner/base/synth_stat.txt
SRA_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SRA_FLOW_DIR)/config.mk \
  WORK_HOME=$(SRA_ORFS_WORK) NUM_CORES=$(SRA_THREADS) DONT_USE_CELLS='$(SRA_DONT_USE)'

$(SRA_SYNTH_ODB): $(wildcard $(SRA_REPO_DIR)/rtl/*.sv) $(SRA_FLOW_DIR)/config.mk \
  $(SRA_FLOW_DIR)/sra_aligner.sdc $(SRA_FLOW_DIR)/skew_schedule.tcl
	$(SRA_ORFS) synth

$(SRA_SYNTH_STAT): $(SRA_SYNTH_ODB) ;

# OpenROAD stages
SRA_ENV := SRA_FLOW_DIR=$(SRA_FLOW_DIR) SRA_BUILD_DIR=$(SRA_BUILD_DIR) SRA_THREADS=$(SRA_THREADS) \
  SRA_DONT_USE='$(SRA_DONT_USE)' SRA_SYNTH_ODB=$(SRA_SYNTH_ODB) SRA_SYNTH_STAT=$(SRA_SYNTH_STAT)
SRA_STAGE := $(SRA_ENV) $(SRA_FLOW_DIR)/run_stage.sh
SRA_SESSION := $(addprefix $(SRA_FLOW_DIR)/,open_design.tcl settings.tcl sra_aligner.sdc skew_schedule.tcl)

$(SRA_BUILD_DIR)/2_1_floorplan.odb: $(SRA_FLOW_DIR)/floorplan.tcl $(SRA_SYNTH_ODB) $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/2_2_power_grid.odb: $(SRA_FLOW_DIR)/power_grid.tcl $(SRA_BUILD_DIR)/2_1_floorplan.odb \
  $(SRA_FLOW_DIR)/bump_plan.tcl $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/2_3_scan.odb: $(SRA_FLOW_DIR)/scan.tcl $(SRA_BUILD_DIR)/2_2_power_grid.odb $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/3_1_place_gp.odb: $(SRA_FLOW_DIR)/global_place.tcl $(SRA_BUILD_DIR)/2_3_scan.odb $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/3_2_place_resized.odb: $(SRA_FLOW_DIR)/resize.tcl $(SRA_BUILD_DIR)/3_1_place_gp.odb $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/3_3_place_dp.odb: $(SRA_FLOW_DIR)/detail_place.tcl $(SRA_BUILD_DIR)/3_2_place_resized.odb $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_BUILD_DIR)/report_summary.txt: $(SRA_FLOW_DIR)/report.tcl $(SRA_BUILD_DIR)/3_3_place_dp.odb \
  $(SRA_FLOW_DIR)/func.sdc $(SRA_SYNTH_STAT) $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

# scan chain plan
$(SRA_BUILD_DIR)/scan_chains.txt: $(SRA_FLOW_DIR)/scan_chains.tcl $(SRA_BUILD_DIR)/3_3_place_dp.odb $(SRA_SESSION)
	@$(SRA_STAGE) $< $@ $(filter-out $<,$^)

# entry points
.PHONY: synth floorplan place scan-plan flow-check floorplan-check

synth: $(SRA_SYNTH_ODB)

floorplan: $(SRA_BUILD_DIR)/2_3_scan.odb

place: $(SRA_BUILD_DIR)/3_3_place_dp.odb $(SRA_BUILD_DIR)/report_summary.txt

scan-plan: $(SRA_BUILD_DIR)/scan_chains.txt

flow-check: $(SRA_BUILD_DIR)/3_3_place_dp.odb
	$(SRA_ENV) SRA_CHECK_ODB=$< openroad -no_init -exit $(SRA_FLOW_DIR)/flow_check.tcl

floorplan-check: $(SRA_BUILD_DIR)/3_3_place_dp.odb
	CHECK_ODB=$< openroad -no_init -exit $(SRA_REPO_DIR)/scripts/check_floorplan.tcl

# layout stages, scan stitching to the final database
# These stages run in a separate build directory, from a copy of the placed
# database, so the placement outputs above stay as they are.
SRA_LAYOUT_DIR ?= $(SRA_REPO_DIR)/build/layout
SRA_LAYOUT_ENV := SRA_FLOW_DIR=$(SRA_FLOW_DIR) SRA_BUILD_DIR=$(SRA_LAYOUT_DIR) SRA_THREADS=$(SRA_THREADS) \
  SRA_DONT_USE='$(SRA_DONT_USE)'
SRA_LAYOUT_STAGE := $(SRA_LAYOUT_ENV) $(SRA_FLOW_DIR)/run_stage.sh

$(SRA_LAYOUT_DIR)/3_3_place_dp.odb: $(SRA_BUILD_DIR)/3_3_place_dp.odb
	mkdir -p $(@D)
	cp $< $@

$(SRA_LAYOUT_DIR)/scan_chains.txt: $(SRA_FLOW_DIR)/scan_chains.tcl $(SRA_LAYOUT_DIR)/3_3_place_dp.odb $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/3_4_scan_stitched.odb: $(SRA_FLOW_DIR)/scan_stitch.tcl $(SRA_LAYOUT_DIR)/3_3_place_dp.odb \
  $(SRA_LAYOUT_DIR)/scan_chains.txt $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

# The stitching stage writes the chain order beside its database. Its stamp
# covers only the database, so a lost order file must send it back.
$(SRA_LAYOUT_DIR)/scan_order.txt: $(SRA_LAYOUT_DIR)/3_4_scan_stitched.odb
	@test -s $@ || { echo "$@ is missing: remove $<.inputs and run make scan-stitch again"; false; }

$(SRA_LAYOUT_DIR)/4_1_cts.odb: $(SRA_FLOW_DIR)/cts.tcl $(SRA_LAYOUT_DIR)/3_4_scan_stitched.odb $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_1_global_route.odb: $(SRA_FLOW_DIR)/global_route.tcl $(SRA_LAYOUT_DIR)/4_1_cts.odb \
  $(SRA_FLOW_DIR)/arrivals.tcl $(SRA_FLOW_DIR)/setup_classes.tcl $(SRA_FLOW_DIR)/func.sdc $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_1_trial_route.odb: $(SRA_FLOW_DIR)/trial_route.tcl $(SRA_LAYOUT_DIR)/5_1_global_route.odb \
  $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_1_trial_route.spef: $(SRA_LAYOUT_DIR)/5_1_trial_route.odb ;

$(SRA_LAYOUT_DIR)/5_1_hold_buffers.odb: $(SRA_FLOW_DIR)/hold_buffers.tcl $(SRA_FLOW_DIR)/hold_buffers_ff.tcl \
  $(SRA_FLOW_DIR)/hold_buffers_ss.tcl $(SRA_FLOW_DIR)/schedule_drivers.tcl $(SRA_LAYOUT_DIR)/5_1_global_route.odb $(SRA_LAYOUT_DIR)/5_1_trial_route.odb \
  $(SRA_LAYOUT_DIR)/5_1_trial_route.spef $(SRA_FLOW_DIR)/arrivals.tcl $(SRA_FLOW_DIR)/func.sdc \
  $(SRA_FLOW_DIR)/shift.sdc $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_2_route.odb: $(SRA_FLOW_DIR)/detail_route.tcl $(SRA_LAYOUT_DIR)/5_1_hold_buffers.odb \
  $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_2_route.spef: $(SRA_FLOW_DIR)/extract_route.tcl $(SRA_LAYOUT_DIR)/5_2_route.odb \
  $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_3_eco.odb: $(SRA_FLOW_DIR)/eco.tcl $(SRA_LAYOUT_DIR)/5_2_route.odb \
  $(SRA_LAYOUT_DIR)/5_2_route.spef $(SRA_FLOW_DIR)/arrivals.tcl $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/5_3_eco.spef: $(SRA_LAYOUT_DIR)/5_3_eco.odb ;

$(SRA_LAYOUT_DIR)/6_final.odb: $(SRA_FLOW_DIR)/final.tcl $(SRA_LAYOUT_DIR)/5_3_eco.odb \
  $(SRA_FLOW_DIR)/extract.tcl $(SRA_SESSION)
	@$(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/6_final.spef $(SRA_LAYOUT_DIR)/6_final.def: $(SRA_LAYOUT_DIR)/6_final.odb ;

$(SRA_LAYOUT_DIR)/final_summary_%.txt: $(SRA_FLOW_DIR)/final_report.tcl $(SRA_LAYOUT_DIR)/6_final.odb \
  $(SRA_LAYOUT_DIR)/6_final.spef $(SRA_FLOW_DIR)/%.sdc $(SRA_SESSION)
	@SRA_REPORT_MODE=$* $(SRA_LAYOUT_STAGE) $< $@ $(filter-out $<,$^)

$(SRA_LAYOUT_DIR)/clock_report.txt: $(SRA_REPO_DIR)/scripts/clock_report.tcl $(SRA_LAYOUT_DIR)/6_final.odb \
  $(SRA_LAYOUT_DIR)/6_final.spef $(SRA_FLOW_DIR)/arrivals.tcl $(SRA_SESSION)
	$(SRA_LAYOUT_ENV) CLOCK_REPORT_ODB=$(SRA_LAYOUT_DIR)/6_final.odb CLOCK_REPORT_SPEF=$(SRA_LAYOUT_DIR)/6_final.spef \
	  CLOCK_REPORT_TABLE=$@.new openroad -no_init -exit $< > $(SRA_LAYOUT_DIR)/logs/clock_report.log 2>&1; \
	  status=$$?; cat $@.new; mv $@.new $@; exit $$status

.PHONY: scan-stitch cts global-route trial-route hold-buffers route eco final final-report clock-report routed-clock-report \
  macro-gates

scan-stitch: $(SRA_LAYOUT_DIR)/3_4_scan_stitched.odb $(SRA_LAYOUT_DIR)/scan_order.txt

cts: $(SRA_LAYOUT_DIR)/4_1_cts.odb

global-route: $(SRA_LAYOUT_DIR)/5_1_global_route.odb

trial-route: $(SRA_LAYOUT_DIR)/5_1_trial_route.odb

hold-buffers: $(SRA_LAYOUT_DIR)/5_1_hold_buffers.odb

route: $(SRA_LAYOUT_DIR)/5_2_route.odb

eco: $(SRA_LAYOUT_DIR)/5_3_eco.odb

final: $(SRA_LAYOUT_DIR)/6_final.odb

final-report: $(SRA_LAYOUT_DIR)/final_summary_func.txt $(SRA_LAYOUT_DIR)/final_summary_shift.txt

clock-report: $(SRA_LAYOUT_DIR)/4_1_cts.odb
	$(SRA_LAYOUT_ENV) CLOCK_REPORT_ODB=$< openroad -no_init -exit $(SRA_REPO_DIR)/scripts/clock_report.tcl

routed-clock-report: $(SRA_LAYOUT_DIR)/clock_report.txt

# arrivals, enable slack and slew of the ring macro clock gates on the final database
macro-gates: $(SRA_LAYOUT_DIR)/6_final.odb
	$(SRA_LAYOUT_ENV) MACRO_GATES_ODB=$< MACRO_GATES_SPEF=$(SRA_LAYOUT_DIR)/6_final.spef \
	  openroad -no_init -exit $(SRA_REPO_DIR)/scripts/macro_gates.tcl

# hand-off views
# SRA_VIEWS_PARASITICS=placement or global_routing tries the views on an
# unrouted database, with estimated parasitics in place of extraction.
SRA_FINAL_ODB ?= $(SRA_LAYOUT_DIR)/6_final.odb
SRA_VIEWS_DIR ?= $(SRA_REPO_DIR)/build/views
SRA_VIEWS_PARASITICS ?= extract
SRA_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRA_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

SRA_GDS_TECH := $(SRA_PLATFORM_DIR)/KLayout/asap7.lyt
SRA_GDS_LEFS := $(addprefix $(SRA_PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef)
SRA_GDS_CELLS := $(addprefix $(SRA_PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)

# The platform has no layout of the ring SRAM, and the stock flow streams it
# as an empty cell, matched by its GDS_ALLOW_EMPTY. We do the same.
SRA_GDS_ALLOW_EMPTY := fakeram_256x64

SRA_VIEWS_ENV := SRA_FLOW_DIR=$(SRA_FLOW_DIR) SRA_THREADS=$(SRA_THREADS) SRA_VIEWS_DIR=$(abspath $(SRA_VIEWS_DIR)) \
  SRA_VIEWS_ODB=$(abspath $(SRA_FINAL_ODB)) SRA_VIEWS_PARASITICS=$(SRA_VIEWS_PARASITICS)
SRA_VIEWS_INPUTS := $(SRA_FINAL_ODB) $(addprefix $(SRA_FLOW_DIR)/,func.sdc sra_aligner.sdc skew_schedule.tcl settings.tcl)

# Runs the command only when the contents of the prerequisites or the
# parasitics setting differ from the stamp next to the target, as run_stage.sh
# does for the stages.
sra_on_change = hash=$$( (sha256sum $^ | cut -c1-64; echo $(SRA_VIEWS_PARASITICS)) | sha256sum | cut -c1-64); \
  if [ -f $@ ] && [ "$$(cat $@.inputs 2>/dev/null)" = "$$hash" ]; then \
    echo "$(@F): inputs unchanged, kept"; touch $@; \
  else \
    rm -f $@.inputs && $(1) && echo "$$hash" > $@.inputs; \
  fi

$(SRA_VIEWS_DIR)/sra_aligner.gds: $(SRA_FLOW_DIR)/gds.py $(SRA_FINAL_ODB) $(SRA_GDS_TECH) $(SRA_GDS_LEFS) $(SRA_GDS_CELLS)
	@mkdir -p $(@D)/logs
	@$(call sra_on_change,echo "gds: streaming to $(@F) (log in $(@D)/logs/gds.log)" \
	  && echo 'read_db $(abspath $(SRA_FINAL_ODB)); write_def $(abspath $(@D))/sra_aligner.def' \
	    | openroad -no_init -exit /dev/stdin > $(@D)/logs/gds.log 2>&1 \
	  && $(SRA_PYTHON) $< --def $(@D)/sra_aligner.def --out $@ --top sra_aligner --tech $(SRA_GDS_TECH) \
	    --lef $(SRA_GDS_LEFS) --gds $(SRA_GDS_CELLS) --allow-empty '$(SRA_GDS_ALLOW_EMPTY)' >> $(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/gds.log; echo "gds: failed"; false; })

# One session per corner and one more for the SDC of mode shift. The sessions
# wait for each other so that they stay within SRA_THREADS.
sra_views_session = @mkdir -p $(@D)/logs; \
  $(call sra_on_change,echo "views $(1): running (log in $(@D)/logs/views_$(1).log)" \
  && $(SRA_VIEWS_ENV) $(2) openroad -no_init -exit $< > $(@D)/logs/views_$(1).log 2>&1 \
  || { tail -20 $(@D)/logs/views_$(1).log; echo "views $(1): failed"; false; })

$(SRA_VIEWS_DIR)/sra_aligner_ss.lib: $(SRA_FLOW_DIR)/views.tcl $(SRA_VIEWS_INPUTS)
	$(call sra_views_session,ss,SRA_VIEWS_CORNER=ss)

$(SRA_VIEWS_DIR)/sra_aligner_tt.lib: $(SRA_FLOW_DIR)/views.tcl $(SRA_VIEWS_INPUTS) | $(SRA_VIEWS_DIR)/sra_aligner_ss.lib
	$(call sra_views_session,tt,SRA_VIEWS_CORNER=tt)

$(SRA_VIEWS_DIR)/sra_aligner_ff.lib: $(SRA_FLOW_DIR)/views.tcl $(SRA_VIEWS_INPUTS) | $(SRA_VIEWS_DIR)/sra_aligner_tt.lib
	$(call sra_views_session,ff,SRA_VIEWS_CORNER=ff)

$(SRA_VIEWS_DIR)/sra_aligner_shift.sdc: $(SRA_FLOW_DIR)/views.tcl $(SRA_VIEWS_INPUTS) $(SRA_FLOW_DIR)/shift.sdc \
  $(SRA_VIEWS_DIR)/sra_aligner_ss.spef | $(SRA_VIEWS_DIR)/sra_aligner_ff.lib
	$(call sra_views_session,shift,SRA_VIEWS_CORNER=ss SRA_VIEWS_MODE=shift)

$(addprefix $(SRA_VIEWS_DIR)/,sra_aligner.lef sra_aligner.v sra_aligner_lvs.v sra_aligner_func.sdc \
  sra_aligner_ss.spef sra_aligner_pins.csv): $(SRA_VIEWS_DIR)/sra_aligner_ss.lib ;

$(SRA_VIEWS_DIR)/sra_aligner_tt.spef: $(SRA_VIEWS_DIR)/sra_aligner_tt.lib ;

$(SRA_VIEWS_DIR)/sra_aligner_ff.spef: $(SRA_VIEWS_DIR)/sra_aligner_ff.lib ;

# scan chain order, as the stitching stage wrote it
SRA_SCAN_ORDER ?= $(SRA_LAYOUT_DIR)/scan_order.txt

$(SRA_VIEWS_DIR)/sra_aligner_scan_order.txt: $(SRA_SCAN_ORDER)
	@test -s $< || { echo "views: scan order $< is missing or empty"; false; }
	@mkdir -p $(@D)
	cp $< $@

SRA_VIEWS_FILES := $(addprefix $(SRA_VIEWS_DIR)/sra_aligner,.gds .lef .v _lvs.v _ss.lib _tt.lib _ff.lib \
  _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc _pins.csv _scan_order.txt)

.PHONY: gds views views-check views-check-selftest

gds: $(SRA_VIEWS_DIR)/sra_aligner.gds

views: $(SRA_VIEWS_FILES)

# consistency of the views with each other and with the routed database
SRA_VIEWS_CHECK := $(SRA_PYTHON) $(SRA_REPO_DIR)/scripts/check_views.py --repo $(SRA_REPO_DIR) \
  --odb $(abspath $(SRA_FINAL_ODB)) --threads $(SRA_THREADS)

views-check: $(SRA_VIEWS_FILES)
	$(SRA_VIEWS_CHECK) --views $(abspath $(SRA_VIEWS_DIR)) --work $(abspath $(SRA_VIEWS_DIR))/check

# The check must fail on each damaged copy of the views.
views-check-selftest: $(SRA_VIEWS_FILES)
	$(SRA_VIEWS_CHECK) --views $(abspath $(SRA_VIEWS_DIR)) --work $(abspath $(SRA_VIEWS_DIR))/selftest --selftest
