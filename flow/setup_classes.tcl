# Worst setup endpoints at SS by class, and the read slack of each ring
# Needs mode func timing and report_dir from the stage that sources it

proc endpoint_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne "" && [[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} {
    return "ring read"
  }
  if {[get_ports -quiet $start_name] ne "" || [get_ports -quiet $end_name] ne ""} {
    return "ports"
  }
  if {[regexp {synchron|_sync} $start_name] || [regexp {synchron|_sync} $end_name]} {
    return "crossings"
  }
  if {[string match u_cfg_regs.* $start_name]} {
    return "settings"
  }
  if {[string match u_weight_engine.g_line* $start_name] || [string match u_weight_engine.g_line* $end_name]} {
    return "operand lines"
  }
  if {[string match u_weight_engine.* $end_name]} {
    return "weight loop"
  }
  return "other ([lindex [split $end_name .] 0])"
}

set classes_file [open $report_dir/setup_classes_ss.rpt w]
puts $classes_file [format "%-14s %9s  %s" class "slack ps" "startpoint -> endpoint"]
set counts {}
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [endpoint_class $start $end]
  dict incr counts $class
  puts $classes_file [format "%-14s %9.1f  %s -> %s" $class [get_property $path slack] \
    [get_full_name $start] [get_full_name $end]]
}
puts $classes_file ""
dict for {class count} $counts {
  puts $classes_file [format "%-14s %3d of the worst 20" $class $count]
  puts [format "setup classes: %s %d of the worst 20" $class $count]
}

# read slack of each ring, from the data outputs of its macro
puts $classes_file ""
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set worst [find_timing_paths -path_delay max -scenes ss -from $outputs -group_path_count 1]
  if {[llength $worst] == 0} {
    error "setup classes: no timed path from [$inst getName]"
  }
  set line [format "ring read %s %s, worst slack %.1f ps" [$inst getName] [$inst getOrient] \
    [get_property [lindex $worst 0] slack]]
  puts $classes_file $line
  puts "setup classes: $line"
}
close $classes_file
