# SS figures on the trial routing, for hold_buffers.tcl
#
# Writes the worse SS setup slack of the two sign-off modes at each pin of
# HOLD_PINS to HOLD_SETUP ('pin slack'), and for each driver of the skew
# schedule the earliest and latest of its loads against their offset, with
# the worst func setup slack of the paths that they launch, to HOLD_OFFSETS
# ('driver earliest latest launch', ps). The schedule drivers are at their
# RVT twins throughout.

set ::clock_tree_built 1
set stage_input $::env(HOLD_ODB)
set session_corners {ss}
source $::env(SRA_FLOW_DIR)/open_design.tcl
source $flow_dir/arrivals.tcl
source $flow_dir/schedule_drivers.tcl
schedule_drivers_to_rvt
read_spef -corner ss $::env(HOLD_SPEF)

# schedule drivers, read in the flow constraints like the threshold ECO
set scheduled {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    dict set scheduled [get_full_name $pin] [list $pin $offset]
  }
}
set sum 0.0
set count 0
dict for {name time} [dict get [late_arrivals [sta::all_registers -clock_pins]] core_clk] {
  if {![dict exists $scheduled $name]} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set mean [expr {$sum / $count}]
set arrivals [dict get [late_arrivals [lmap entry [dict values $scheduled] {lindex $entry 0}]] core_clk]
set errors {}
set driver_pins {}
dict for {name entry} $scheduled {
  lassign $entry pin offset
  set driver [skew_schedule_driver $pin]
  dict lappend errors [$driver getName] [expr {[dict get $arrivals $name] - $mean - $offset}]
  dict lappend driver_pins [$driver getName] $pin
}
puts [format "hold_buffers_ss: mean register arrival %.1f ps, %d schedule drivers" $mean [dict size $errors]]

set stream [open $::env(HOLD_PINS)]
set pins [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}]
close $stream

set worst {}
set launch {}
foreach mode {func shift} {
  read_sdc $flow_dir/$mode.sdc

  # setup of the paths that each schedule driver's loads launch
  if {$mode eq "func"} {
    dict for {driver loads} $driver_pins {
      set slack 1e6
      foreach path_end [find_timing_paths -path_delay max -scenes ss -from $loads \
          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path_end slack])}]
      }
      dict set launch $driver $slack
    }
  }

  foreach pin $pins {
    set path_ends [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      # an endpoint without a setup path in this mode has nothing to lose
      continue
    }
    set slack [get_property [lindex $path_ends 0] slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
}
set stream [open $::env(HOLD_SETUP) w]
foreach pin $pins {
  if {![dict exists $worst $pin]} {
    error "hold_buffers_ss: $pin has no setup path in either mode"
  }
  puts $stream [list $pin [format %.2f [dict get $worst $pin]]]
}
close $stream

set stream [open $::env(HOLD_OFFSETS) w]
dict for {driver list} $errors {
  puts $stream [format "%s %.2f %.2f %.2f" $driver [tcl::mathfunc::min {*}$list] \
    [tcl::mathfunc::max {*}$list] [dict get $launch $driver]]
}
close $stream
