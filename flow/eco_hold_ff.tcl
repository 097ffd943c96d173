# FF hold of one sign-off mode for the hold-buffer ECO (eco_hold.tcl)
#
# One corner and one mode a session, with the mode's constraints read after
# the parasitics as the sign-off command reads them. Writes the worst hold
# slack, every endpoint under ECO_HOLD_MARGIN and, for each driver of the skew
# schedule, the endpoints at its loads under ECO_HOLD_CAPTURE_MARGIN to
# ECO_HOLD_ENDPOINTS, as 'worst slack_ps', 'pin slack_ps' and
# 'capture driver pin slack_ps' lines.

set ::clock_tree_built 1
set stage_input $::env(ECO_HOLD_ODB)
set session_corners {ff}
source $::env(SRA_FLOW_DIR)/open_design.tcl

read_spef -corner ff $::env(ECO_HOLD_SPEF)
read_sdc $flow_dir/$::env(ECO_HOLD_MODE).sdc

set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set path_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
set stream [open $::env(ECO_HOLD_ENDPOINTS) w]
puts $stream [format "worst %.2f" $worst]
foreach path_end $path_ends {
  puts $stream [list [get_full_name [get_property $path_end endpoint]] \
    [format %.2f [get_property $path_end slack]]]
}

# hold at the loads of each schedule driver
set loads {}
foreach row $skew_schedule {
  foreach pin [skew_schedule_pins [lindex $row 1]] {
    set driver [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
    dict lappend loads [$driver getName] [get_cells -of_objects $pin]
  }
}
dict for {driver cells} $loads {
  foreach path_end [find_timing_paths -path_delay min -scenes ff -to $cells \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_CAPTURE_MARGIN)] {
    puts $stream [list capture $driver [get_full_name [get_property $path_end endpoint]] \
      [format %.2f [get_property $path_end slack]]]
  }
}
close $stream

report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $::env(ECO_HOLD_REPORT)
puts [format "eco_hold_ff: mode %s, FF hold %.1f ps, %d endpoints under %s ps" \
  $::env(ECO_HOLD_MODE) $worst [llength $path_ends] $::env(ECO_HOLD_MARGIN)]
