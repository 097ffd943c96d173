# Parasitics of the routed design from the platform extraction rules

# The extraction leaves a total-capacitance file in the working directory, so
# it runs in the build directory.
set work_dir [pwd]
cd $build_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
cd $work_dir
write_spef $spef_file

# The SPEF is read once for each corner, because a single read put the FF hold
# a few ps off the sign-off figure.
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
