# Detailed placement

set stage_input $::env(SRA_BUILD_DIR)/3_2_place_resized.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

detailed_placement

# The output buffers stay where global placement put them, at their pins,
# because improve_placement pulled them up to 27 um back towards their
# drivers.
set held {}
foreach entry [output_buffers $block] {
  set buffer [lindex $entry 0]
  $buffer setPlacementStatus FIRM
  lappend held $buffer
}
improve_placement
foreach buffer $held {
  $buffer setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build_dir/3_3_place_dp.odb
