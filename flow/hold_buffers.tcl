# Hold and clock delay buffers, planned on the trial routing and placed in
# the global-routed database
#
# The threshold ECO after detailed routing cannot help a path whose cells are
# all at RVT, such as a scan_in port into the first flop of its chain or a
# register into a short path between clock branches. The buffers for those go
# in here, before the detailed router draws any wire, because a second pass
# of the router over a routed block never cleared its markers (run
# make-signoff-10). Each sign-off mode is timed at FF on the trial routing's
# parasitics in a session of its own.

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_1_global_route.odb
# The edits need no timing, which comes from sessions of their own below.
set session_corners {ff}
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Sign-off must keep 10 ps. The full routing moves hold a little from the
# trial's, and the threshold ECO keeps 12 ps, so the plan keeps 13.
set hold_margin 13.0
# func SS setup must stay at least 30 ps
set setup_floor 30.0
# BUFx2 at RVT, the slowest buffer that the flow already uses for hold. With
# a short wire it gave 11.9 ps at FF in run make-signoff-9 (the hold buffer in
# front of the scan_in[1] port buffer); 10 ps is counted for each. At SS one is
# counted at 35 ps against the setup floor.
set delay_cell BUFx2_ASAP7_75t_R
# RVT cells are kept out of synthesis and repair (SRA_DONT_USE); this stage
# names its one cell itself.
unset_dont_use [get_lib_cells */$delay_cell]
set buffer_ff_ps 10.0
set buffer_ss_ps 35.0
# at most this many in front of one endpoint
set max_buffers 4
# a delay buffer behind a schedule driver, counted at FF
set clock_buffer_ff_ps 15.0

# FF hold of one mode, from a session of its own
proc ff_hold {odb spef mode tag} {
  global build_dir flow_dir report_dir hold_margin clock_buffer_ff_ps
  set file $build_dir/hold_buffers_${tag}_$mode.txt
  file delete $file
  exec env HOLD_ODB=$odb HOLD_SPEF=$spef HOLD_MODE=$mode \
    HOLD_MARGIN=$hold_margin HOLD_ENDPOINTS=$file \
    HOLD_CAPTURE_MARGIN=[expr {$hold_margin + $clock_buffer_ff_ps}] \
    HOLD_REPORT=$report_dir/hold_buffers_${tag}_${mode}_ff_hold_end.rpt \
    openroad -no_init -exit $flow_dir/hold_buffers_ff.tcl > $build_dir/logs/hold_buffers_ff_$mode.log 2>@1
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  lassign [lindex $lines 0] key worst
  if {$key ne "worst"} {
    error "hold_buffers: no worst slack in $file"
  }
  set endpoints {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "capture"} {
      lassign $line key driver pin slack
      if {![dict exists $::capture_hold $driver $pin] || $slack < [dict get $::capture_hold $driver $pin]} {
        dict set ::capture_hold $driver $pin $slack
      }
      continue
    }
    lassign $line pin slack
    dict set endpoints $pin $slack
  }
  puts [format "hold_buffers: mode %s %s, FF hold %.1f ps, %d endpoints under %.1f ps" \
    $mode $tag $worst [dict size $endpoints] $hold_margin]
  return [list $worst $endpoints]
}

# Endpoints under the hold margin at FF in either sign-off mode. The input
# ports are timed from a reference register that the constraints choose from
# the arrivals when they are read. With SS and FF loaded together, or with
# another mode read first, scan_in[2] read up to 13 ps better at FF than the
# sign-off command found, so each mode is timed in a session of FF alone.
set hold_slack {}
set capture_hold {}
foreach mode {func shift} {
  lassign [ff_hold $build_dir/5_1_trial_route.odb $build_dir/5_1_trial_route.spef $mode trial] worst endpoints
  dict for {pin slack} $endpoints {
    if {[llength [get_ports -quiet $pin]] > 0} {
      puts [format "hold_buffers: output port %s at %.1f ps in mode %s, not buffered" $pin $slack $mode]
      continue
    }
    if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
      dict set hold_slack $pin $slack
    }
  }
}
puts "hold_buffers: [dict size $hold_slack] endpoints under $hold_margin ps at FF in mode func or shift"

# SS setup at the same endpoints, and the schedule drivers' loads against
# their offsets, from a session of SS alone
set pin_file $build_dir/hold_buffers_pins.txt
set setup_file $build_dir/hold_buffers_setup.txt
set offset_file $build_dir/hold_buffers_offsets.txt
set stream [open $pin_file w]
puts $stream [join [dict keys $hold_slack] \n]
dict for {driver pins} $capture_hold {
  puts $stream [join [dict keys $pins] \n]
}
close $stream
file delete $setup_file $offset_file
exec env HOLD_ODB=$build_dir/5_1_trial_route.odb HOLD_SPEF=$build_dir/5_1_trial_route.spef \
  HOLD_PINS=$pin_file HOLD_SETUP=$setup_file HOLD_OFFSETS=$offset_file \
  openroad -no_init -exit $flow_dir/hold_buffers_ss.tcl > $build_dir/logs/hold_buffers_ss.log 2>@1
set setup_slack {}
set stream [open $setup_file]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line pin setup
  dict set setup_slack $pin $setup
}
close $stream

# schedule drivers whose loads all stay early
# The threshold ECO trims each driver of the skew schedule to the twin whose
# loads come nearest their offset. A driver with a single load on an early
# tree net stays early even at RVT: in run make-signoff-9
# operand_clock_buffer_12 drove one loop operand register, 19.4 ps ahead of
# its offset (limit 20 ps), where the other operand drivers carry 6 to 8
# loads each. A driver whose latest load is more than the threshold below
# ahead of its offset gets one delay buffer behind it, in front of all its
# loads, where the setup of the paths that they launch can take it. The
# buffer is counted at 25 ps at SS and 15 ps at FF, as the Liberty gives for
# one or two register clock pins.
set offset_early 10.0
set clock_buffer_ss_ps 25.0
set clock_plan {}
set stream [open $offset_file]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line driver earliest latest launch
  if {$latest >= -$offset_early} {
    continue
  }
  if {$launch - $clock_buffer_ss_ps < $setup_floor} {
    puts [format "hold_buffers: %s loads %.1f to %.1f ps from their offset, launch setup %.1f ps allows no buffer" \
      $driver $earliest $latest $launch]
    continue
  }
  dict set clock_plan $driver [list $earliest $latest]
  puts [format "hold_buffers: %s loads %.1f to %.1f ps from their offset, one delay buffer behind it" \
    $driver $earliest $latest]

  # The later clock takes hold from the paths into the loads, which then join
  # the endpoints that get hold buffers.
  if {[dict exists $capture_hold $driver]} {
    dict for {pin slack} [dict get $capture_hold $driver] {
      set slack [expr {$slack - $clock_buffer_ff_ps}]
      if {$slack < $hold_margin && (![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin])} {
        dict set hold_slack $pin $slack
        puts [format "hold_buffers: %s counted at %.1f ps behind the later clock" $pin $slack]
      }
    }
  }
}
close $stream

dict for {pin slack} $hold_slack {
  if {![dict exists $setup_slack $pin]} {
    error "hold_buffers: no SS setup slack for $pin"
  }
}

# the buffers that each endpoint needs, and what its setup allows
set plan {}
set report [open $report_dir/hold_buffers_endpoints.rpt w]
puts $report "# endpoint, worst FF hold slack (ps) of the two modes, worst SS setup slack (ps), buffers"
dict for {pin slack} $hold_slack {
  set setup [dict get $setup_slack $pin]
  set count [expr {min($max_buffers, int(ceil(($hold_margin - $slack) / $buffer_ff_ps)))}]
  while {$count > 0 && $setup - $count * $buffer_ss_ps < $setup_floor} {
    incr count -1
  }
  puts $report [format "%s %.2f %.1f %d" $pin $slack $setup $count]
  if {$count == 0} {
    puts [format "hold_buffers: %s left at %.1f ps, setup %.1f ps allows no buffer" $pin $slack $setup]
  } else {
    dict set plan $pin $count
  }
}
close $report

# The schedule drivers go to RVT, where the plan put them.
source $flow_dir/schedule_drivers.tcl
puts "hold_buffers: [llength [schedule_drivers_to_rvt]] schedule drivers at RVT"

# Placement status of every cell, so that only the new ones move.
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# routing layers and capacity as in the global-route stage
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
global_route -start_incremental

set added 0
dict for {pin count} $plan {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold_buffers: no pin $pin in the database"
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  # The routed clock report counts hold buffers by their hold prefix.
  for {set n 0} {$n < $count} {incr n} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell \
      -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_plan -net_name hold_plan_net]]
    incr added
  }
}
puts "hold_buffers: $added buffers in front of [dict size $plan] endpoints"
set clock_added 0
dict for {driver errors} $clock_plan {
  set inst [$block findInst $driver]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  # The loads keep the tree net, and the new net joins driver and buffer.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell \
    -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name offset_delay -net_name offset_delay_net]]
  foreach term {A Y} {
    set tree_net [[$buffer findITerm $term] getNet]
    $tree_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $tree_net setNonDefaultRule [$net getNonDefaultRule]
    }
  }
  incr clock_added
}
puts "hold_buffers: $clock_added delay buffers behind schedule drivers"
set added [expr {$added + $clock_added}]

if {$added > 0} {
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement -verbose
  global_connect
}
global_route -end_incremental -congestion_report_file $report_dir/hold_buffers_congestion.rpt

write_db $build_dir/5_1_hold_buffers.odb
