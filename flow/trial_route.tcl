# Trial detailed routing, for the parasitics that plan the hold buffers

# One iteration of the detailed router draws every net, with markers left.
# Its parasitics stand close to those of the full routing, which starts again
# from the same guides after the hold buffers are placed. On global-route
# estimates, hold at FF was up to 16 ps better than on the routed block
# (runs make-signoff-9 and make-signoff-10), too far off to plan from.
set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_1_global_route.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  error "trial_route: the database has no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -droute_end_iter 1 -output_drc $report_dir/trial_route_drc.rpt -verbose 1
write_db $build_dir/5_1_trial_route.odb

set spef_file $build_dir/5_1_trial_route.spef
source $flow_dir/extract.tcl
