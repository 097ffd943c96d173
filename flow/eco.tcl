# Timing ECO on the routed database by threshold swaps

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_2_route.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl
source $flow_dir/arrivals.tcl

# routed parasitics, extracted in a session of their own
set spef_file $build_dir/5_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}

# router patches
# Every patch must reach the written database. Extraction in this session
# once dropped all 145,231 of them, and sign-off then found 21,004 M2
# minimum-area markers.
proc patch_count {block} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}
set patches [patch_count $block]
puts "eco: $patches router patches"
if {$patches == 0} {
  error "eco: the routed database has no router patches"
}

# Every change here keeps the outline and pin shapes of the cell, so no wire
# is touched and the router is not run again.
# Hold is taken to 12 ps at FF, because sign-off must keep at least 10 ps for
# a chip that times the block flat, where hold reads 4 to 6 ps worse. On the
# routed database of run make-signoff-8 the 12 ps target left 5 endpoints
# under 10 ps, where a 5 ps target had left 306.
set setup_margin 5.0
set hold_margin 12.0
# The setup pass lifts SS setup in mode func to 30 ps. With the hold buffers
# planned on the trial routing, the ECO of run make-signoff-11 ended at
# +29.3 ps with a 5 ps target, on an operand path whose cells were mostly LVT.
set setup_floor 30.0
set max_passes 10

proc worst_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc report_slack {label} {
  foreach scene {ss ff} {
    foreach side {max min} {
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      puts [format "eco %s: %s %s, worst slack %.1f ps, TNS %.1f ps" $label $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $scene $side] $total]
    }
  }
}

# pin shapes of a master, sorted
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

# twin of a cell at another threshold, if outline and pin shapes match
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

# Cells of a path are collected before any swap, because a swap invalidates
# the timer paths. Registers, clock gates and macros keep their threshold,
# except the launching register of a path with no cell after it, given
# launch_if_bare. In run make-signoff-7 the one FF hold miss left (-0.5 ps)
# was such a scan hop, a register's QN wired straight to the next SI.
# A path also lists the clock tree ahead of its launching register, and a
# slower tree buffer there moves every sink behind it, so clock pins are
# left out.
proc data_cells {path_end {launch_if_bare 0}} {
  set cells {}
  set launch {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      if {$launch eq "" && [dict size $cells] == 0 && [regexp {^(SDF|DFF)} [$master getName]]} {
        set launch [list [$inst getName] [list $inst [$pin instance]]]
      }
      continue
    }
    dict set cells [$inst getName] [list $inst [$pin instance]]
  }
  if {$launch_if_bare && [dict size $cells] == 0 && $launch ne ""} {
    dict set cells {*}$launch
  }
  return $cells
}

# worst slack over the outputs of a cell
proc output_slack {cell side} {
  set worst inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# hold against the shift-mode input floor
shift_input_floor

# The SPEF is read again after every batch of swaps, because a swap drops the
# reduced parasitics of the nets that feed the cell, which once put SS setup
# at -760 ps with the cell swapped back. The SPEF stays valid because no wire
# moves.
# The timer is updated once and every arrival is then computed again. On the
# routed database of run make-signoff-8 the first update after a read kept
# the old arrivals behind 4 of the 18 operand drivers, at every threshold and
# also with all delays or all arrivals invalidated before it. The schedule
# trim then kept operand_clock_buffer_4 at LVT, its loads 19.0 ps off the
# table, where RVT gives 11.1 ps.
proc read_parasitics {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef_file
  }
  sta::worst_slack_cmd max
  sta::arrivals_invalid
}

report_slack "before"

# cell and wire counts for the final check
set instance_count [llength [$block getInsts]]
set wire_count [llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]]

# schedule trim by threshold
# The global-route stage leaves the drivers of the skew schedule unsized,
# because a trim on estimated parasitics would chase the estimate. They are
# trimmed here instead, where a threshold twin moves their loads by a few ps on
# the routed tree. A loop operand group of two registers was 21.6 ps early with
# its driver at LVT and 12.9 ps with RVT.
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
dict for {name time} [dict get [late_arrivals [sta::all_registers -clock_pins]] core_clk] {
  if {$name ni $scheduled_names} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set mean [expr {$sum / $count}]
puts [format "eco: mean register arrival %.1f ps late at SS" $mean]

proc worst_offset_error {loads} {
  set arrivals [late_arrivals [dict keys $loads]]
  set worst 0.0
  dict for {pin target} $loads {
    set name [get_full_name $pin]
    if {![dict exists $arrivals core_clk $name]} {
      error "eco: no core_clk arrival at $name"
    }
    set worst [expr {max($worst, abs([dict get $arrivals core_clk $name] - $target))}]
  }
  return $worst
}

# SS is held to 80 ps, because behind a BUFx2 a register clock pin had 61.2 ps
# at TT, just over the TT limit, and 90.1 ps at SS.
set max_clock_slew 80.0

proc worst_load_slew {loads} {
  set worst 0.0
  foreach pin [dict keys $loads] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set driver_loads {}
dict for {pin offset} $scheduled {
  set driver [skew_schedule_driver $pin]
  dict set driver_loads [$driver getName] $pin [expr {$mean + $offset}]
}

# Every driver is tried at one threshold at a time, all together, so that the
# SPEF is read once for each threshold.
set masters {}
set errors {}
dict for {name loads} $driver_loads {
  dict set masters $name [[$block findInst $name] getMaster]
  dict set errors $name {}
}
foreach vt {L SL R} {
  dict for {name master} $masters {
    set twin [threshold_twin $master $vt]
    if {$twin ne ""} {
      [$block findInst $name] swapMaster $twin
    }
  }
  read_parasitics
  dict for {name loads} $driver_loads {
    set twin [threshold_twin [dict get $masters $name] $vt]
    if {$twin ne "" && [worst_load_slew $loads] <= $max_clock_slew} {
      dict set errors $name $vt [worst_offset_error $loads]
    }
  }
}
dict for {name master} $masters {
  if {[dict size [dict get $errors $name]] == 0} {
    puts [format "eco: %s %s kept, no threshold holds its loads to %.0f ps of clock slew at SS" \
      $name [$master getName] $max_clock_slew]
  }
  set start_vt [regsub {^.*_ASAP7_75t_} [$master getName] {}]
  set best $master
  set best_error inf
  if {[dict exists $errors $name $start_vt]} {
    set best_error [dict get $errors $name $start_vt]
  }
  set start_error $best_error
  dict for {vt error} [dict get $errors $name] {
    if {$error < $best_error} {
      set best [threshold_twin $master $vt]
      set best_error $error
    }
  }
  [$block findInst $name] swapMaster $best
  if {$best ne $master} {
    puts [format "eco: %s %s, worst load %.1f ps from its offset (%.1f ps as %s)" \
      $name [$best getName] $best_error $start_error [$master getName]]
  }
}
read_parasitics

# One pass of threshold swaps over the data cells of the given paths. Each
# cell for which twin_of names a twin is swapped, the parasitics are read
# again, and the swaps that keep_swap refuses are taken back. keep_swap gets
# the timer cell and the worst hold slack at its output before the swap.
# Returns the number of cells swapped and the names of those kept.
proc threshold_pass {path_ends twin_of keep_swap {launch_if_bare 0}} {
  set cells {}
  foreach path_end $path_ends {
    set cells [dict merge $cells [data_cells $path_end $launch_if_bare]]
  }
  set batch {}
  dict for {name cell} $cells {
    lassign $cell inst sta_cell
    set master [$inst getMaster]
    set twin [apply $twin_of $name $master]
    if {$twin ne ""} {
      lappend batch [list $name $inst $sta_cell $master $twin [output_slack $sta_cell min]]
    }
  }
  if {[llength $batch] == 0} {
    return {0 {}}
  }
  foreach entry $batch {
    lassign $entry name inst sta_cell master twin
    $inst swapMaster $twin
  }
  read_parasitics
  set kept {}
  set reverted 0
  foreach entry $batch {
    lassign $entry name inst sta_cell master twin hold_before
    if {[apply $keep_swap $sta_cell $hold_before]} {
      lappend kept $name
    } else {
      $inst swapMaster $master
      incr reverted
    }
  }
  if {$reverted > 0} {
    read_parasitics
  }
  return [list [llength $batch] $kept]
}

# hold by threshold
# A cell on a path under the hold margin goes one threshold slower (SLVT to
# LVT, LVT to RVT) where its output keeps the setup margin. RVT is kept out of
# synthesis and repair, but as a same-footprint twin it is the one hold fix
# left once the wires are drawn.
set slower_twin {{name master} {
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
    return ""
  }
  return [threshold_twin $master [dict get {SL L L R} $vt]]
}}
set keeps_setup {{sta_cell hold_before} {
  expr {[output_slack $sta_cell max] >= $::setup_margin}
}}
set slowed {}
proc hold_passes {view args} {
  global hold_margin max_passes slower_twin keeps_setup slowed
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin {*}$args]
    if {[llength $path_ends] == 0} {
      break
    }
    lassign [threshold_pass $path_ends $slower_twin $keeps_setup 1] tried kept
    if {$tried == 0} {
      break
    }
    foreach name $kept {
      if {$name ni $slowed} {
        lappend slowed $name
      }
    }
    puts [format "eco: hold pass %d (%s), %d paths under %.1f ps, %d cells one threshold slower, worst hold now %.1f ps at FF" \
      $pass $view [llength $path_ends] $hold_margin [llength $kept] [worst_slack ff min]]
    if {[llength $kept] == 0} {
      break
    }
  }
}
hold_passes flow

# hold in the sign-off modes
# The constraints of each sign-off mode time the input ports from another
# reference register than the flow constraints. At global routing of run
# make-signoff-9, scan_in[2] had +22.6 ps at FF in the flow constraints,
# +6.4 ps in those of mode shift and +5.6 ps in those of mode func. The hold
# passes therefore run again on the constraints of mode shift, over the paths
# from input ports (their cells carry scan or port data, whose setup in mode
# func has a budget to spare), and then on those of mode func over every
# path. The setup step below also runs on mode func, as sign-off does.
read_sdc $flow_dir/shift.sdc
hold_passes shift -from [all_inputs -no_clocks]
read_sdc $flow_dir/func.sdc
hold_passes func
puts "eco: [llength $slowed] cells made slower for hold"

# setup by threshold, the last step
# Each pass swaps the LVT cells on every path under the setup floor to SLVT,
# unless the swap takes hold at the output of the cell below the hold margin.
set faster_twin {{name master} {
  if {$name in $::slowed || ![string match *_L [$master getName]]} {
    return ""
  }
  return [threshold_twin $master SL]
}}
set keeps_hold {{sta_cell hold_before} {
  set hold_after [output_slack $sta_cell min]
  expr {$hold_after >= $::hold_margin || $hold_after >= $hold_before}
}}
set swapped {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_floor]
  if {[llength $path_ends] == 0} {
    break
  }
  lassign [threshold_pass $path_ends $faster_twin $keeps_hold] tried kept
  if {$tried == 0} {
    break
  }
  lappend swapped {*}$kept
  puts [format "eco: setup pass %d, %d paths under %.1f ps, %d cells to SLVT, worst setup now %.1f ps at SS" \
    $pass [llength $path_ends] $setup_floor [llength $kept] [worst_slack ss max]]
  if {[llength $kept] == 0} {
    break
  }
}
puts "eco: [llength $swapped] cells swapped to SLVT for setup"

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "eco: SLVT cells %.2f percent (%d of %d)" [expr {100.0 * $slvt / $cells}] $slvt $cells]

# final checks
if {[llength [$block getInsts]] != $instance_count
    || [llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]] != $wire_count} {
  error "eco: cells or wires changed"
}
if {[patch_count $block] != $patches} {
  error "eco: [patch_count $block] router patches left of $patches"
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
foreach scene {ss ff} {
  foreach side {max min} {
    if {[worst_slack $scene $side] < 0} {
      puts [format "eco: %s %s still misses by %.1f ps and needs a cell change before detailed routing" \
        $scene [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $scene $side]]
    }
  }
}

# The database is written before extraction, because extraction once dropped
# the router patches.
write_db $build_dir/5_3_eco.odb

set spef_file $build_dir/5_3_eco.spef
source $flow_dir/extract.tcl
report_slack "after"
