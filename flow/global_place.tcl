# Global placement, timing driven

set stage_input $::env(SRA_BUILD_DIR)/2_3_scan.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

# Synthesis buffers are removed because timing-driven placement buffers
# afresh, and every switching port then gets a buffer.
remove_buffers
buffer_ports

# The target density leaves a fifth of the free area above the lowest density
# the placer accepts, as the density addon of the flow does.
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {$lowest + (1.0 - $lowest) * $density_addon + 0.01}]
puts [format "global placement: density %.3f over a lowest of %.3f" $density $lowest]

global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build_dir/3_1_place_gp.odb
