# Holds the clock tree of an sra_aligner database to its limits at SS
# Run in openroad with the flow variables: CLOCK_REPORT_ODB=4_1_cts.odb openroad -no_init -exit scripts/clock_report.tcl

set ::clock_tree_built 1
set stage_input $::env(CLOCK_REPORT_ODB)
set session_corners {ss ff tt}
source $::env(SRA_FLOW_DIR)/open_design.tcl

set max_insertion 350.0
set max_skew 80.0
set offset_tolerance 20.0
set max_hold_share 8.0
set max_slvt_share 28.0
set max_macro_clock_slew 60.0

# extracted parasitics of the routed tree where given, else the placement estimate
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach corner $session_corners {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set failures 0
set table {}
proc verdict {name value limit pass} {
  set line [format "%-44s %10s %12s  %s" $name $value $limit [expr {$pass ? "pass" : "FAIL"}]]
  puts $line
  lappend ::table $line
  if {!$pass} {
    incr ::failures
  }
}

# late SS arrival of the active edge at every sink, in ps
source $::env(SRA_FLOW_DIR)/arrivals.tcl
set arrivals [late_arrivals [sta::all_registers -clock_pins]]

# scheduled offset of each sink
set offsets {}
foreach row $skew_schedule {
  lassign $row group sinks offset
  foreach pin [skew_schedule_pins $sinks] {
    dict set offsets [get_full_name $pin] [list $group $offset]
  }
}

# The mean counts registers without an offset, as the schedule offsets do.
set sum 0.0
set count 0
dict for {name time} [dict get $arrivals core_clk] {
  if {![dict exists $offsets $name]} {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set mean [expr {$sum / $count}]

puts [format "%-44s %10s %12s" check value limit]
lappend table [format "%-44s %10s %12s  %s" check value limit verdict]
foreach clock {core_clk ref_clk cfg_clk} {
  set times [dict get $arrivals $clock]
  set insertion 0.0
  set low ""
  set high ""
  dict for {name time} $times {
    set insertion [expr {max($insertion, $time)}]
    set shifted $time
    if {[dict exists $offsets $name]} {
      set shifted [expr {$time - [lindex [dict get $offsets $name] 1]}]
    }
    if {$low eq "" || $shifted < $low} {
      set low $shifted
    }
    if {$high eq "" || $shifted > $high} {
      set high $shifted
    }
  }
  set skew [expr {$high - $low}]
  verdict "$clock insertion, ps ([dict size $times] sinks)" [format %.1f $insertion] "<= $max_insertion" \
    [expr {$insertion <= $max_insertion}]
  verdict "$clock skew beyond offsets, ps" [format %.1f $skew] "<= $max_skew" [expr {$skew <= $max_skew}]
}

# The mean offset of each group is reported, and every member is held to the
# table.
foreach row $skew_schedule {
  lassign $row group sinks offset
  set sum 0.0
  set worst 0.0
  set worst_name ""
  set members 0
  dict for {name entry} $offsets {
    if {[lindex $entry 0] ne $group} {
      continue
    }
    incr members
    if {![dict exists $arrivals core_clk $name]} {
      set worst inf
      set worst_name $name
      set worst_error inf
      continue
    }
    set realized [expr {[dict get $arrivals core_clk $name] - $mean}]
    set sum [expr {$sum + $realized}]
    if {$worst ne "inf" && abs($realized - $offset) >= $worst} {
      set worst [expr {abs($realized - $offset)}]
      set worst_name $name
      set worst_error [expr {$realized - $offset}]
    }
  }
  set realized [expr {$sum / $members}]
  verdict "$group offset, ps ($members sinks, table $offset)" [format %.1f $realized] \
    [format "%d +- %.0f" $offset $offset_tolerance] [expr {abs($realized - $offset) <= $offset_tolerance}]
  verdict "$group worst member from the table, ps" [format %.1f $worst] "<= $offset_tolerance" \
    [expr {$worst <= $offset_tolerance}]

  # worst member and the clock driver behind it
  set driver [skew_schedule_driver [get_pins $worst_name]]
  set line [format "%s worst member %s, %+.1f ps from the table, behind %s (%s)" $group $worst_name \
    $worst_error [$driver getName] [[$driver getMaster] getName]]
  puts $line
  lappend table $line
}

# macro clock slew at TT
# Sign-off holds register clock pins to 60 ps at TT and leaves the macros out,
# so the macro clock pins are held to the same limit here.
set tt_scene [list [sta::find_scene tt]]
set picosecond [sta::time_sta_ui 1e-12]
set macro_pins 0
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_pins
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {[$vertex slew_scenes_string $edge $tt_scene max 0 3] / $picosecond}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
if {$macro_pins == 0} {
  error "clock report: no macro clock pin found"
}
puts "worst macro clock slew at TT on $worst_pin"
verdict "macro clock slew at TT, ps ($macro_pins pins)" [format %.1f $worst_slew] "<= $max_macro_clock_slew" \
  [expr {$worst_slew <= $max_macro_clock_slew}]

# hold buffers and threshold voltages
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict "hold buffers, percent of cell area" [format %.2f $hold_share] "< $max_hold_share" \
  [expr {$hold_share < $max_hold_share}]
verdict "SLVT cells, percent" [format %.2f $slvt_share] "<= $max_slvt_share" [expr {$slvt_share <= $max_slvt_share}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
foreach line [list [format "mean register arrival of core_clk at SS %.1f ps" $mean] \
    [format "utilization, cells and macros over the core %.1f percent" $utilization]] {
  puts $line
  lappend table $line
}

# The table goes to a file too where one is named.
if {[info exists ::env(CLOCK_REPORT_TABLE)]} {
  set out [open $::env(CLOCK_REPORT_TABLE) w]
  puts $out [join $table \n]
  close $out
}

if {$failures > 0} {
  puts "clock report: $failures checks failed"
  exit 1
}
puts "clock report: all passed"
