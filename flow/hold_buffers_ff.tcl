# FF hold of one sign-off mode on the trial routing, for hold_buffers.tcl
#
# Writes the worst hold slack, every endpoint under HOLD_MARGIN and, for each
# driver of the skew schedule, the endpoints at its loads under
# HOLD_CAPTURE_MARGIN, as 'worst slack', 'pin slack' and
# 'capture driver pin slack' lines (ps).

set ::clock_tree_built 1
set stage_input $::env(HOLD_ODB)
set session_corners {ff}

# The session setup reads the flow constraints, which are skipped here. Any
# constraints read before the parasitics stay in force and time the input
# ports from another reference register than the sign-off command does.
rename read_sdc session_read_sdc
proc read_sdc {args} {}
source $::env(SRA_FLOW_DIR)/open_design.tcl
rename read_sdc {}
rename session_read_sdc read_sdc

source $flow_dir/skew_schedule.tcl
source $flow_dir/schedule_drivers.tcl
schedule_drivers_to_rvt

# parasitics, then the mode's constraints, in the sign-off command's order
read_spef -corner ff $::env(HOLD_SPEF)
read_sdc $flow_dir/$::env(HOLD_MODE).sdc

# Shift mode holds scan_en at 1, and OpenSTA passes no clock through a clock
# gate whose SE is held at 1, so every gated register went untimed here. The
# sign-off command times them, so scan_en is left free instead.
# That session also read scan_in[2] 5.4 ps better than the sign-off command,
# which times the ports in this mode from the same reference register as in
# mode func (make-signoff-9 database). Port paths in mode shift are counted
# with 6 ps less.
set margin $::env(HOLD_MARGIN)
set port_allowance 0.0
if {$::env(HOLD_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set port_allowance 6.0
}

set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set path_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 20000 \
  -endpoint_path_count 1 -slack_max [expr {$margin + $port_allowance}]]
set stream [open $::env(HOLD_ENDPOINTS) w]
set lines {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {[[get_property $path_end startpoint] is_top_level_port]} {
    set slack [expr {$slack - $port_allowance}]
  }
  set worst [expr {min($worst, $slack)}]
  if {$slack < $margin} {
    lappend lines [list [get_full_name [get_property $path_end endpoint]] [format %.2f $slack]]
  }
}
puts $stream [format "worst %.2f" $worst]
puts $stream [join $lines \n]
set count [llength $lines]

# hold at the loads of each schedule driver
set loads {}
foreach row $skew_schedule {
  foreach pin [skew_schedule_pins [lindex $row 1]] {
    set driver [skew_schedule_driver $pin]
    dict lappend loads [$driver getName] [get_cells -of_objects $pin]
  }
}
dict for {driver cells} $loads {
  foreach path_end [find_timing_paths -path_delay min -scenes ff -to $cells \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $::env(HOLD_CAPTURE_MARGIN)] {
    puts $stream [list capture $driver [get_full_name [get_property $path_end endpoint]] \
      [format %.2f [get_property $path_end slack]]]
  }
}
close $stream

report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $::env(HOLD_REPORT)
puts [format "hold_buffers_ff: mode %s, FF hold %.1f ps, %d endpoints under %s ps" \
  $::env(HOLD_MODE) $worst $count $margin]
