# Global routing, and timing of mode func on its parasitics

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/4_1_cts.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# The clock stays on M5 and above, as its wire RC in the tree assumed.
set clock_bottom_layer M5

# global-route capacity held back per layer
# More is held back on the lower layers, because with 0.25 on every layer the
# detailed router spent most of its time on a crowded M2 while M5 to M7 stayed
# nearly empty.
set routing_layer_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer

global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt \
  -allow_congestion -verbose

# repair on global-route parasitics
# Every repair that adds or moves a cell runs here, because the routed ECO only
# swaps thresholds. Setup keeps a 30 ps margin because a reroute of the
# repaired block lost 28 ps of SS setup. Hold keeps 15 ps. With 10 ps, run
# make-signoff-8 lost up to 12 ps on scan hops by sign-off, and after the
# routed ECO 5 endpoints stayed under 10 ps, 4 of them scan hops launched from
# a gated ring or readback clock whose data cells were already at RVT. On the
# same clock tree 15 ps took 4,009 hold buffers here where 10 ps took 689.
set setup_margin 30
set hold_margin 15
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source $flow_dir/arrivals.tcl

# The drivers of the skew schedule are not sized here. On global-route
# parasitics the macro branch was 39 ps off its offset where the placement
# estimate gave 3 ps, so a trim would chase the estimate. A resize also leaves
# its nets without parasitics until the whole block is estimated again. The
# routed ECO trims the drivers by threshold on extracted parasitics instead.

# electrical repair
# The margins are needed because sign-off found 65 SE pins of the scan_en tree
# over the slew limit on the routed database, where a repair without margin
# found 2.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_design.rpt

# setup, then hold against the shift-mode input floor
# Setup is repaired with scan_en held low, as in mode func, because with it
# free 791 scan-enable pins inside the margin stalled the repair for 16
# minutes. No scan-enable path is timed at sign-off, as both modes hold scan_en
# constant. Hold keeps scan_en free, so shift paths through the clock gates are
# repaired as well.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports scan_en]
shift_input_floor
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_timing.rpt

# Setup is repaired once more on the new routes, because the hold buffers and
# their routes can take back about 45 ps of the first repair.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_final.rpt
check_placement -verbose
global_connect

# timing in mode func
estimate_parasitics -global_routing
read_sdc $flow_dir/func.sdc

report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/grt_func_ss_setup_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
  > $report_dir/grt_func_ss_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $report_dir/grt_func_ff_hold_end.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 > $report_dir/grt_func_ff_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_func_electrical.rpt

# worst slack and TNS per corner
foreach scene {ss ff} {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts [format "global route: func %s %s, worst slack %.1f ps, TNS %.1f ps" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

source $flow_dir/setup_classes.tcl

write_db $build_dir/5_1_global_route.odb
