# Parasitics of the routed design from the platform's extraction rules
# The one SPEF is read for each corner in turn. Read once, the fast corner's
# hold came out a few ps off the sign-off figure.

# The extraction leaves a total-capacitance file in the working folder, so it
# runs in the build folder.
set work_dir [pwd]
cd $build_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
cd $work_dir
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
