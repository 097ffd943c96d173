# Global routing, and timing of mode func on its parasitics

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/4_1_cts.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# The clock stays on M5 and above, as its wire RC in the tree assumed.
set clock_bottom_layer M5

# global-route capacity held back per layer
# The detailed router spent most of its time on a crowded M2 when every layer
# kept 0.25, while M5 to M7 stayed nearly empty.
set routing_layer_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer

global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt \
  -allow_congestion -verbose

# repair on global-route parasitics
# Every repair that adds or moves a cell runs here, since the routed ECO only
# swaps thresholds. In make-signoff-1 a reroute of the repaired block lost
# 28 ps of SS setup (+5 to -23.2 ps), and routing lost 17 ps of FF hold at one
# endpoint (+9.8 ps here, -7.2 ps routed). Setup keeps 30 ps. A uniform hold
# margin of 20 ps found 12,584 endpoints and had added 4,722 buffers when it
# was stopped after 20 minutes, so hold keeps the 10 ps it had.
set setup_margin 30
set hold_margin 10
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source $flow_dir/arrivals.tcl

# schedule drivers by buffer size
# The tree stage placed the schedule on estimated parasitics, which can leave a
# group off its offset. The feed of the macro pairs is sized first, to bring
# the macros' mean to their offset, and then each driver that the tree stage
# hung for the schedule, to the buffer whose loads come closest to it.
# BUFx2 on the operand registers broke the 60 ps clock slew limit at TT.
set trim_sizes {
  feed {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  pair {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  operand {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}
}

set scheduled {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    dict set scheduled [get_full_name $pin] $offset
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
puts [format "global route: mean register arrival %.1f ps late at SS" $mean]

set trim_loads {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [[$net getFirstOutput] getInst]
    dict lappend trim_loads [$driver getName] [list $pin [expr {$mean + $offset}]]
  }
}

proc load_arrivals {loads} {
  set pins [lmap load $loads {lindex $load 0}]
  set arrivals [dict get [late_arrivals $pins] core_clk]
  foreach load $loads {
    set name [get_full_name [lindex $load 0]]
    if {![dict exists $arrivals $name]} {
      error "global route: no core_clk arrival at $name"
    }
  }
  return $arrivals
}

proc worst_offset_error {loads} {
  set arrivals [load_arrivals $loads]
  set worst 0.0
  foreach load $loads {
    lassign $load pin target
    set worst [expr {max($worst, abs([dict get $arrivals [get_full_name $pin]] - $target))}]
  }
  return $worst
}

proc mean_offset_error {loads} {
  set arrivals [load_arrivals $loads]
  set sum 0.0
  foreach load $loads {
    lassign $load pin target
    set sum [expr {$sum + [dict get $arrivals [get_full_name $pin]] - $target}]
  }
  return [expr {abs($sum) / [llength $loads]}]
}

# A resize leaves the driver's nets without parasitics, so the timer saw them
# as bare pins and the pairs after the first one came out 80 to 100 ps off.
# Every trial is therefore measured on a new estimate.
proc estimate_routed {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc trim_driver {name sizes measure loads} {
  set driver [get_cells $name]
  set master [get_property $driver ref_name]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} $master -> vt]} {
    error "global route: schedule driver $name is a $master, not a buffer"
  }
  set best $master
  set best_error [$measure $loads]
  set start_error $best_error
  foreach size $sizes {
    set candidate [get_lib_cells -quiet */${size}_ASAP7_75t_$vt]
    if {[llength $candidate] == 0} {
      continue
    }
    replace_cell $driver [lindex $candidate 0]
    estimate_routed
    set error [$measure $loads]
    if {$error < $best_error} {
      set best ${size}_ASAP7_75t_$vt
      set best_error $error
    }
  }
  replace_cell $driver [lindex [get_lib_cells */$best] 0]
  estimate_routed
  puts [format "global route: %s %s, %.1f ps from the offset by %s (%.1f ps as %s)" \
    $name $best $best_error $measure $start_error $master]
}

global_route -start_incremental
set macro_loads {}
dict for {name loads} $trim_loads {
  if {[string match macro_clock_pair* $name]} {
    lappend macro_loads {*}$loads
  }
}
trim_driver macro_clock_feed [dict get $trim_sizes feed] mean_offset_error $macro_loads
dict for {name loads} $trim_loads {
  set kind [expr {[string match macro_clock_pair* $name] ? "pair" : "operand"}]
  trim_driver $name [dict get $trim_sizes $kind] worst_offset_error $loads
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_schedule.rpt

# A repair after a resize stopped with EST-0104 (inconsistent parasitics
# state) unless a placement estimate came before the global-route one.
estimate_routed

# electrical repair
# Sign-off found 65 SE pins of the scan_en tree over the slew limit on the
# routed database where a repair without margin found 2, hence the margins.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_design.rpt

# setup, then hold against the shift-mode input floor
# The flow SDC leaves scan_en free, so shift paths through the clock gates are
# repaired as well.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
shift_input_floor
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_timing.rpt

# The hold buffers and their routes took the setup repair from +0.1 to
# -45.5 ps in make-signoff-1, so setup is repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_final.rpt
check_placement -verbose
global_connect

# timing in mode func
estimate_parasitics -global_routing
read_sdc $flow_dir/func.sdc

report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/grt_func_ss_setup_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
  > $report_dir/grt_func_ss_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $report_dir/grt_func_ff_hold_end.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 > $report_dir/grt_func_ff_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_func_electrical.rpt

foreach scene {ss ff} {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts [format "global route: func %s %s, worst slack %.1f ps, TNS %.1f ps" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

source $flow_dir/setup_classes.tcl

write_db $build_dir/5_1_global_route.odb
