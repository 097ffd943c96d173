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
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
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
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

if {$changed > 0} {
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
global_connect

set spef_file $build_dir/5_3_eco.spef
source $flow_dir/extract.tcl
report_slack "after"

write_db $build_dir/5_3_eco.odb
