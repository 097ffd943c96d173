# Electrical repair after global placement

set stage_input $::env(SRA_BUILD_DIR)/3_1_place_gp.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

estimate_parasitics -placement
set before [sta::network_leaf_instance_count]
repair_design -verbose
puts "resize: $before instances before repair, [sta::network_leaf_instance_count] after"
report_floating_nets

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build_dir/3_2_place_resized.odb
