# Clock tree synthesis and repair

set stage_input $::env(SRA_BUILD_DIR)/3_4_scan_stitched.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set dbu [$block getDbUnitsPerMicron]
set clock_wire_layer M5
# The tree is SLVT, because with LVT buffers the mean register arrival at SS
# was 358 ps, over the insertion limit before any offset.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx24_ASAP7_75t_SL
set hold_margin 10

# Clock wires are estimated on M5, where the tree is routed, because the
# platform clock wire is 51 ohm/um, nearly three times that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins off the tree
# The macros are clocked by hand after the tree, because the tree builder puts
# every macro on a separate macro tree, clocks it far from the registers and
# ignores the pin latencies of the schedule.
set macro_pins [skew_schedule_pins [lindex $skew_schedule 0 1]]
set operand_pins [skew_schedule_pins [lindex $skew_schedule 1 1]]
set macro_offset [lindex $skew_schedule 0 2]
set operand_offset [lindex $skew_schedule 1 2]

# Each macro is clocked through a clock gate of its own, so the gate's clock
# pin comes off the tree instead and the gate keeps its net to the macro. The
# gate drives 25 fF of macro pin, into which ICGx1 gives about 240 ps of slew
# at TT, so it is set to an ICGx8DC here. Repair and the ECO never size a clock
# gate, since every ICG is on the don't-use list and the ECO skips them.
set macro_gate_master ICGx8DC_ASAP7_75t_L
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set gate [$gate getInst]
    set clock_pin [$gate findITerm CLK]
    if {[[$clock_pin getNet] getName] ne "core_clk"} {
      error "cts: [$gate getName] is clocked by [[$clock_pin getNet] getName], not core_clk"
    }
    $clock_pin disconnect
    $gate swapMaster [$db findMaster $macro_gate_master]
    lappend macros $inst
    dict set macro_gates [$inst getName] $gate
  }
}

# tree
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Ideal clock nets get no wire in the estimate, so the clocks are propagated first.
set_propagated_clock [all_clocks]
unset_clock_latency [concat $macro_pins $operand_pins]
estimate_parasitics -placement

# SS arrival of a rising core_clk edge, in ps
proc arrival {pin} {
  # update arrivals after netlist edits
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk ss]} {
    error "cts: no core_clk arrival at SS on [get_full_name $pin]"
  }
  return [expr {[dict get $times core_clk ss] * 1e12}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ungated nets of the core_clk tree, with the pin that drives each
proc tree_nets {} {
  set found {}
  set queue [list [$::block findNet core_clk]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
        dict set found [$next getName] [list $next [$inst getName]/Y [$inst getLocation]]
        lappend queue $next
      }
    }
  }
  return $found
}

set mean [mean_clock_arrival core_clk ss]
puts [format "cts: mean register arrival of core_clk at SS %.1f ps" $mean]

# ring macros
# Each pair gets a driver in its channel beside the two clock pins, at the
# outer core edge, because a driver at the channel mouth left 45 um of pair net
# and 100 to 110 ps of slew at TT on the north pins. The four pair drivers hang
# on one net driven from their middle, which gives the four leaves the same
# wire. A macro clock pin is 25 fF, so a pair is driven as hard as a tree leaf.
set pair_buffer BUFx16f_ASAP7_75t_SL
set feed_buffer BUFx24_ASAP7_75t_SL
set pairs {}
set rows {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set south_y [lindex [lsort -integer [dict keys $rows]] 0]
set pair_index 0
set drivers {}
set hung {}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  foreach {left right} $row {
    set left [lindex $left 1]
    set right [lindex $right 1]
    set channel_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    set clock_y [[[$left findITerm clk] getBBox] yMin]
    set master [$db findMaster $pair_buffer]
    set driver [odb::dbInst_create $block $master macro_clock_pair_buffer_$pair_index]
    set driver_x [expr {$channel_x - [$master getWidth] / 2}]
    if {$y == $south_y} {
      set driver_y $clock_y
    } else {
      set driver_y [expr {$clock_y - [$master getHeight]}]
    }
    $driver setLocation $driver_x $driver_y
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_pair_$pair_index]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net

    # gates beside the clock pins, one on each side of the channel
    set left_gate [dict get $macro_gates [$left getName]]
    set right_gate [dict get $macro_gates [$right getName]]
    $left_gate setLocation [[$left getBBox] xMax] $driver_y
    $right_gate setLocation [expr {[[$right getBBox] xMin] - [[$right_gate getMaster] getWidth]}] $driver_y
    foreach gate [list $left_gate $right_gate] {
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $net
    }
    lappend drivers [list $channel_x $driver_y]
    lappend pairs $driver
    incr pair_index
  }
}
set feed [odb::dbInst_create $block [$db findMaster $feed_buffer] macro_clock_feed]
$feed setLocation {*}[center $drivers]
$feed setPlacementStatus PLACED
set leaves [odb::dbNet_create $block macro_clock_leaves]
$leaves setSigType CLOCK
[$feed findITerm Y] connect $leaves
foreach driver $pairs {
  [$driver findITerm A] connect $leaves
}
# The stage from the feed to the macro pins counts the gates too.
lappend hung [list $feed $macro_pins $macro_offset 130.0]

# loop operands
# The operand registers sit on dozens of leaf nets, a few on each, so they are
# taken off them and get a buffer for each 15 um square of the placement
# instead. Each buffer then hangs on a tree net early enough for the offset.
# The buffers are made in odb, because insert_buffer stopped here with
# EST-0104 once parasitics had been estimated.
# A square can hold 38 operand registers, and one BUFx4 gave them 69 ps of
# clock slew at TT, over the 60 ps limit. A crowded square is therefore split
# along x into groups of at most 20, which keeps a BUFx4 near 40 ps.
set square [expr {15 * $dbu}]
set max_operand_sinks 20
set operand_groups {}
foreach pin $operand_pins {
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$register getLocation] x y
  dict lappend operand_groups "[expr {$x / $square}] [expr {$y / $square}]" [list $x $pin $register]
}
set new_nets {macro_clock_leaves macro_clock_pair_0 macro_clock_pair_1 macro_clock_pair_2 macro_clock_pair_3}
set index 0
dict for {key members} $operand_groups {
  set members [lsort -integer -index 0 $members]
  set parts [expr {([llength $members] + $max_operand_sinks - 1) / $max_operand_sinks}]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] operand_clock_buffer_$index]
    set net [odb::dbNet_create $block operand_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set pins {}
    set points {}
    foreach member [lrange $members $first [expr {$first + $size - 1}]] {
      lassign $member x pin register
      set clock_pin [$register findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lappend pins $pin
      lappend points [$register getLocation]
    }
    $buffer setLocation {*}[center $points]
    $buffer setPlacementStatus PLACED
    lappend new_nets operand_clock_$index
    lappend hung [list $buffer $pins $operand_offset 25.0]
    incr index
  }
}
puts "cts: [llength $operand_pins] loop operand registers under $index buffers"

# The north macro row comes out about 20 ps later than the south one. The feed
# moves towards the later row, at most 25 um, which makes up a few ps of it.
set south_pins {}
set north_pins {}
foreach pin $macro_pins {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  if {$y == $south_y} {
    lappend south_pins $pin
  } else {
    lappend north_pins $pin
  }
}
[$feed findITerm A] connect [lindex [dict values [tree_nets]] 0 0]
lassign [$feed getLocation] feed_x feed_y
set shift 0
set best_shift 0
set best_gap ""
for {set step 1} {$step <= 5} {incr step} {
  $feed setLocation $feed_x [expr {$feed_y + $shift}]
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $north_pins] - [mean_arrival $south_pins]}]
  puts [format "cts: feed %+.1f um off the middle, north rows %.1f ps later than south" [expr {$shift / double($dbu)}] $gap]
  if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
    set best_gap $gap
    set best_shift $shift
  }
  if {abs($gap) < 2.0} {
    break
  }
  if {$step == 1} {
    set slope [expr {-1.0 / $dbu}]
    set last_gap $gap
    set last_shift $shift
    set shift [expr {round(5 * $dbu * ($gap > 0 ? 1 : -1))}]
    continue
  }
  if {$shift != $last_shift} {
    set slope [expr {($gap - $last_gap) / double($shift - $last_shift)}]
  }
  set last_gap $gap
  set last_shift $shift
  if {$slope == 0} {
    break
  }
  set shift [expr {round($shift - $gap / $slope)}]
  set limit [expr {round(25 * $dbu)}]
  set shift [expr {max(-$limit, min($limit, $shift))}]
}
$feed setLocation $feed_x [expr {$feed_y + $best_shift}]

# Every hung driver moves to the tree net whose arrival fits its target best,
# and the stage delay is measured again on each pass. A distant tap costs
# 0.1 ps per micron for the wire it adds. The tree nets lie about 22 ps apart,
# so a driver can swing between two taps and ends on the best one it has seen.
set best_taps {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set taps [tree_nets]
  foreach name $new_nets {
    dict unset taps $name
  }
  set tap_arrival {}
  dict for {name entry} $taps {
    dict set tap_arrival $name [arrival [get_pins [lindex $entry 1]]]
  }
  set updated {}
  foreach item $hung {
    lassign $item buffer loads offset stage
    set target [expr {$mean + $offset}]
    lassign [$buffer getLocation] x y
    set best ""
    dict for {name entry} $taps {
      lassign [lindex $entry 2] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs([dict get $tap_arrival $name] + $stage - $target) + 0.1 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex [dict get $taps $best] 0]
    lappend updated [list $buffer $loads $offset $stage $best]
  }
  estimate_parasitics -placement
  set hung {}
  set worst 0.0
  foreach item $updated {
    lassign $item buffer loads offset stage tap
    set target [expr {$mean + $offset}]
    set reached [mean_arrival $loads]
    set tap_time [arrival [get_pins [lindex [dict get $taps $tap] 1]]]
    puts [format "cts: pass %d, %s on %s, loads at %.1f ps for a target of %.1f" \
      $pass [$buffer getName] $tap $reached $target]
    set error [expr {abs($reached - $target)}]
    set worst [expr {max($worst, $error)}]
    set name [$buffer getName]
    if {![dict exists $best_taps $name] || $error < [lindex [dict get $best_taps $name] 1]} {
      dict set best_taps $name [list [lindex [dict get $taps $tap] 0] $error]
    }
    lappend hung [list $buffer $loads $offset [expr {$reached - $tap_time}]]
  }
  if {$worst < 5.0} {
    break
  }
}
dict for {name entry} $best_taps {
  set input [[$block findInst $name] findITerm A]
  $input disconnect
  $input connect [lindex $entry 0]
}

detailed_placement
estimate_parasitics -placement

# realized schedule
set mean [mean_clock_arrival core_clk ss]
puts [format "cts: mean register arrival %.1f ps, macros %.1f ps, loop operands %.1f ps from it" $mean \
  [expr {[mean_arrival $macro_pins] - $mean}] [expr {[mean_arrival $operand_pins] - $mean}]]

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/sra_aligner.sdc
estimate_parasitics -placement
proc report_slack {heading} {
  foreach scene {ss ff} {
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      puts [format "cts: %s, %s %s, worst slack %.1f ps, TNS %.1f ps" $heading $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
}
report_slack "before repair"
report_checks -path_delay max -scenes ss -group_path_count 10 -format end

# repair at both corners
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -clocks core_clk -scenes ss
report_slack "after repair"

# double spacing on the trunk
# Clock nets get double spacing, not double width, because double width is
# outside the PDK width table on every routing layer and leaves a notch at each
# single-via wire end, which gave about 80,000 router markers after the first
# pass. Leaf nets keep the default rule, because on M1 at the register pins
# double spacing doubled the markers.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match ICG* [$master getName]] \
      && ([$master isSequential] || [$master isBlock])} {
      $net setNonDefaultRule NULL
      break
    }
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets at double spacing"

global_connect
write_db $build_dir/4_1_cts.odb
