# Parasitics of the routed design from the platform's extraction rules
# The one SPEF is read for each corner in turn. Read once, the fast corner's
# hold came out a few ps off the sign-off figure.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
