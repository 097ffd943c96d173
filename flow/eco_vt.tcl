# Threshold swaps on the routed database: schedule trim and the last setup
# misses at SS

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_3_eco.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

# A swap keeps every wire, so the ECO's extraction still holds.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}

set setup_margin 5.0
set max_passes 10

proc worst_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc report_slack {label} {
  foreach scene {ss ff} {
    foreach side {max min} {
      puts [format "eco_vt %s: %s %s, worst slack %.1f ps" $label $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $scene $side]]
    }
  }
}

# The twin of a cell at another threshold, if its outline and pin shapes are
# the same, so that a swap needs no new wire
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc threshold_twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] "_ASAP7_75t_$vt" name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

report_slack "before"

# schedule trim by threshold
# The ECO sizes the schedule's drivers, and a threshold twin moves their loads
# by a few more ps with the same wires. A loop operand group of two registers
# was 21.6 ps early with its driver at LVT and 12.9 ps with RVT. Arrivals are
# the late SS ones against the mean of the registers without an offset, as in
# the routed clock report.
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
      if {[lrange $key 0 1] eq {core_clk ss}} {
        dict set arrivals [get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
}

proc worst_offset_error {loads} {
  set arrivals [late_arrivals [dict keys $loads]]
  set worst 0.0
  dict for {pin target} $loads {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
      error "eco_vt: no core_clk arrival at $name"
    }
    set worst [expr {max($worst, abs([dict get $arrivals $name] - $target))}]
  }
  return $worst
}

# The clock pin slew limit is 60 ps at TT. Behind a BUFx2 a register clock pin
# had 61.2 ps at TT and 90.1 ps at SS, so SS is held to 80 ps.
set max_clock_slew 80.0

proc worst_load_slew {loads} {
  set worst 0.0
  foreach pin [dict keys $loads] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set scheduled {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    dict set scheduled $pin $offset
  }
}
set scheduled_names [lmap pin [dict keys $scheduled] {get_full_name $pin}]
set sum 0.0
set count 0
dict for {name time} [late_arrivals [sta::all_registers -clock_pins]] {
  if {$name ni $scheduled_names} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "eco_vt: mean register arrival %.1f ps late at SS" $mean]

set driver_loads {}
dict for {pin offset} $scheduled {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [[$net getFirstOutput] getInst]
  dict set driver_loads [$driver getName] $pin [expr {$mean + $offset}]
}
dict for {name loads} $driver_loads {
  set driver [$block findInst $name]
  set master [$driver getMaster]
  set best $master
  set best_error [worst_offset_error $loads]
  set start_error $best_error
  foreach vt {L SL R} {
    set twin [threshold_twin $master $vt]
    if {$twin eq "" || $twin eq $master} {
      continue
    }
    $driver swapMaster $twin
    set error [worst_offset_error $loads]
    if {$error < $best_error && [worst_load_slew $loads] <= $max_clock_slew} {
      set best $twin
      set best_error $error
    }
  }
  $driver swapMaster $best
  if {$best ne $master} {
    puts [format "eco_vt: %s %s, worst load %.1f ps from its offset (%.1f ps as %s)" \
      $name [$best getName] $best_error $start_error [$master getName]]
  }
}

# Each pass swaps the LVT logic cells on every path that misses the margin.
# Registers and clock cells stay as they are.
set swapped {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set candidates {}
  foreach path_end $path_ends {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      set twin [threshold_twin $master SL]
      if {$twin ne "" && $twin ne $master} {
        dict set candidates [$inst getName] $twin
      }
    }
  }
  if {[dict size $candidates] == 0} {
    puts "eco_vt: pass $pass, [llength $path_ends] paths under the margin and no cell left to swap"
    break
  }
  dict for {name twin} $candidates {
    [$block findInst $name] swapMaster $twin
    lappend swapped $name
  }
  puts [format "eco_vt: pass %d, %d paths under %.1f ps, %d cells to SLVT, worst setup now %.1f ps" \
    $pass [llength $path_ends] $setup_margin [dict size $candidates] [worst_slack ss max]]
}
puts "eco_vt: [llength $swapped] cells swapped to SLVT"
report_slack "after"

# A faster cell can break hold on another path, which this stage can't mend.
foreach scene {ss ff} {
  if {[worst_slack $scene min] < 0} {
    error "eco_vt: hold at $scene fails after the swap"
  }
}

write_db $build_dir/5_4_eco_vt.odb
