# Timing of the ring macro clock gates
# Run in openroad with the flow variables: MACRO_GATES_ODB=6_final.odb [MACRO_GATES_SPEF=6_final.spef]

set ::clock_tree_built 1
set stage_input $::env(MACRO_GATES_ODB)
set session_corners {ss ff tt}
source $::env(SRA_FLOW_DIR)/open_design.tcl
source $flow_dir/arrivals.tcl

if {[info exists ::env(MACRO_GATES_SPEF)]} {
  foreach corner $session_corners {
    read_spef -corner $corner $::env(MACRO_GATES_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# mean late arrival at SS of the registers without an offset
set scheduled {}
foreach row $skew_schedule {
  foreach pin [skew_schedule_pins [lindex $row 1]] {
    dict set scheduled [get_full_name $pin] 1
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

# late SS arrival of a rising core_clk edge, in ps
proc rise_arrival {pin} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {$key eq {core_clk ss rise}} {
      return [expr {$time * 1e12}]
    }
  }
  error "macro gates: no rising core_clk arrival at SS on [get_full_name $pin]"
}

proc worst_slack {pin side scene} {
  set path_ends [find_timing_paths -path_delay $side -scenes $scene -to $pin \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "macro gates: no $side path to [get_full_name $pin] at $scene"
  }
  return [get_property [lindex $path_ends 0] slack]
}

set tt_scene [list [sta::find_scene tt]]
set picosecond [sta::time_sta_ui 1e-12]
puts [format "mean register arrival of core_clk at SS %.1f ps" $mean]
puts [format "%-44s %-22s %9s %9s %11s %11s %9s" gate cell "CLK (ps)" "GCLK (ps)" "ENA setup" "ENA hold" "slew TT"]
foreach pin [skew_schedule_pins [lindex $skew_schedule 0 1]] {
  set gate [[[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput] getInst]
  set name [$gate getName]
  set clock_pin [get_pins $name/CLK]
  set enable_pin [get_pins $name/ENA]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $tt_scene max 0 3] / $picosecond)}]
    }
  }
  puts [format "%-44s %-22s %+9.1f %+9.1f %11.1f %11.1f %9.1f" $name [[$gate getMaster] getName] \
    [expr {[rise_arrival $clock_pin] - $mean}] [expr {[rise_arrival $pin] - $mean}] \
    [expr {[worst_slack $enable_pin max ss] / $picosecond}] \
    [expr {[worst_slack $enable_pin min ff] / $picosecond}] $slew]
}
puts "CLK and GCLK are late SS arrivals against the mean, the macro pin behind GCLK; ENA slacks in the flow constraints (setup at SS, hold at FF)"
