# Detailed routing

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_1_hold_buffers.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  error "detail_route: the database has no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $report_dir/detail_route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}

write_db $build_dir/5_2_route.odb
