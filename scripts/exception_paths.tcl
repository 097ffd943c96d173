# Paths into each clock's registers and ports, and the check that each gets,
# for one mode and one copy of the block constraints. Two such lists, before
# and after a change of the exceptions, show every path that changed its
# check. Unconstrained endpoints are listed too.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file $::env(PATHS_SDC)
set mode $::env(PATHS_MODE)
set out_file $::env(PATHS_OUT)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(PATHS_ODB)

# After the tree stage the constraints propagate the clocks.
if {[info exists ::env(PATHS_TREE_BUILT)] && $::env(PATHS_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# The flow mode reads the block constraints with no sdc_mode set.
if {$mode ne "flow"} {
  set sdc_mode $mode
}
source $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set stream [open $out_file w]
set clocks {core_clk ref_clk cfg_clk}
set sources [concat $clocks {reset_pins}]
foreach to $clocks {
  foreach from $sources {
    if {$from eq "reset_pins"} {
      set from_objects [get_ports {core_rst_n ref_rst_n cfg_rst_n}]
    } else {
      set from_objects [get_clocks $from]
    }
    foreach delay {max min} {
      set paths [find_timing_paths -from $from_objects -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set lines {}
      foreach path $paths {
        set kind check
        if {[$path is_path_delay]} {
          set kind bound
        } elseif {[$path is_output_delay]} {
          set kind output
        }
        lappend lines [format "%s %s %s %s %s from %s required %.1f" $from $to $delay $kind \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
          [sta::time_sta_ui [$path data_required_time]]]
      }
      puts $stream "# $from to $to, $delay: [llength $lines] endpoints"
      foreach line [lsort $lines] {
        puts $stream $line
      }
    }
  }
}

sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
puts $stream "# check_setup -unconstrained_endpoints"
puts $stream [string trim $report]
close $stream
puts "paths: $mode written to $out_file"
