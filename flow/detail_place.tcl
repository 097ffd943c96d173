# Detailed placement

set stage_input $::env(SRA_BUILD_DIR)/3_2_place_resized.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build_dir/3_3_place_dp.odb
