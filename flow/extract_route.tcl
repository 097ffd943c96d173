# Parasitics of the routed database for the ECO

# Extraction drops the router's patches (the small rectangles that meet the
# minimum-area and corner rules) from the database in memory. It runs in a
# session of its own, which writes no database, so the ECO keeps them.
set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_2_route.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set spef_file $build_dir/5_2_route.spef
source $flow_dir/extract.tcl
