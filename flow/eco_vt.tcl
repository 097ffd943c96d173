# Threshold swap on the routed database for the last setup misses at SS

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

# The SLVT twin of an LVT cell, if its outline and pin shapes are the same
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return ""
    }
  }
  return $twin
}

report_slack "before"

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
      set twin [slvt_twin $master]
      if {$twin ne ""} {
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
