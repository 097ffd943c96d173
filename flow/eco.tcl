# Timing ECO on the routed database: repair on extracted parasitics, then
# route only the nets whose pins changed

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_2_route.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir
set setup_margin 5
set hold_margin 5

set spef_file $build_dir/5_2_route.spef
source $flow_dir/extract.tcl

proc report_slack {label} {
  foreach scene {ss ff} {
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      puts [format "eco %s: %s %s, worst slack %.1f ps, TNS %.1f ps" $label $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
}

# pins and places of every signal net, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_slack "before"
set before [net_signatures $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# schedule trim on the routed tree
# The routed tree can leave a group of the schedule off its offset, since the
# tree stage placed it on estimated parasitics. The feed of the macro pairs is
# sized first, to bring the macros' mean to their offset, and then each driver
# that the tree stage hung for the schedule, to the buffer whose loads come
# closest to it. A resize keeps the extracted wire of the clock net.
# BUFx2 on the operand registers broke the 60 ps clock slew limit at TT.
set trim_sizes {
  feed {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  pair {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  operand {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}
}

# Arrivals are taken as the routed clock report takes them: the late SS
# arrival of the active edge, against the mean of the registers that have no
# offset. The signoff helper's mean counts every register at the middle of its
# early and late arrival, which put the macros 6 to 9 ps off the report.
proc late_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock corner
      if {$clock eq "core_clk" && $corner eq "ss"} {
        dict set arrivals [get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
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
dict for {name time} [late_arrivals [sta::all_registers -clock_pins]] {
  if {![dict exists $scheduled $name]} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "eco: mean register arrival %.1f ps late at SS" $mean]

set trim_loads {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [[$net getFirstOutput] getInst]
    dict lappend trim_loads [$driver getName] [list $pin [expr {$mean + $offset}]]
  }
}

proc worst_offset_error {loads} {
  set pins {}
  foreach load $loads {
    lappend pins [lindex $load 0]
  }
  set arrivals [late_arrivals $pins]
  set worst 0.0
  foreach load $loads {
    lassign $load pin target
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
      error "eco: no core_clk arrival at $name"
    }
    set worst [expr {max($worst, abs([dict get $arrivals $name] - $target))}]
  }
  return $worst
}

proc mean_offset_error {loads} {
  set pins {}
  set target 0.0
  foreach load $loads {
    lappend pins [lindex $load 0]
    set target [expr {$target + [lindex $load 1]}]
  }
  set arrivals [late_arrivals $pins]
  if {[dict size $arrivals] != [llength $loads]} {
    error "eco: [expr {[llength $loads] - [dict size $arrivals]}] loads without a core_clk arrival"
  }
  set sum 0.0
  foreach time [dict values $arrivals] {
    set sum [expr {$sum + $time}]
  }
  return [expr {abs($sum - $target) / [llength $loads]}]
}

proc trim_driver {name sizes measure loads} {
  set db [ord::get_db]
  set driver [[ord::get_db_block] findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} $master -> vt]} {
    error "eco: schedule driver $name is a $master, not a buffer"
  }
  set best $master
  set best_error [$measure $loads]
  set start_error $best_error
  foreach size $sizes {
    set candidate [$db findMaster ${size}_ASAP7_75t_$vt]
    if {$candidate eq "NULL"} {
      continue
    }
    $driver swapMaster $candidate
    set error [$measure $loads]
    if {$error < $best_error} {
      set best [$candidate getName]
      set best_error $error
    }
  }
  $driver swapMaster [$db findMaster $best]
  puts [format "eco: %s %s, %.1f ps from the offset by %s (%.1f ps as %s)" \
    $name $best $best_error $measure $start_error $master]
}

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

# same layers as at global routing
# global-route capacity held back per layer
# The detailed router spent most of its time on a crowded M2 when every layer
# kept 0.25, while M5 to M7 stayed nearly empty.
set routing_layer_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
global_route -start_incremental
# Sign-off found 65 SE pins of the scan_en tree over the slew limit on the
# routed database where this repair found 2, so it keeps a margin.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin $setup_margin -verbose

# shift-mode input floor
# In shift mode the functional inputs have no minimum delay, while the flow's
# constraints give them the func budget. Hold is repaired against the floor.
foreach {clock ports} {
  core_clk {res_data[*] res_index[*] res_valid}
  ref_clk {ref_data[*] ref_valid}
  cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The router went through the whole block again even with nothing changed,
# and with the changed nets' wires alone destroyed it reached 1.1 million
# violations 60% into its first pass. Every wire is routed again from the
# guides instead, which is the detailed routing stage that routed clean.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
global_connect

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/5_3_eco.odb

set spef_file $build_dir/5_3_eco.spef
source $flow_dir/extract.tcl
report_slack "after"
