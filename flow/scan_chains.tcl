# Scan chain plan from the placed database

set stage_input $::env(SRA_BUILD_DIR)/3_3_place_dp.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set core_chains 6
set dbu [$block getDbUnitsPerMicron]

# flops by clock, with their places
set flops {core_clk {} ref_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    error "scan plan: [$inst getName] is clocked by {$clocks}"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [lindex $clocks 0] [list [$inst getName] $x $y]
}

# The loop operands form one offset group of the skew schedule, and a chain
# should enter it once, so they stay together as one block of a chain. They
# are keyed by database name like the flops above, because the timing names
# lack the escapes and would match none of them.
set operand_names {}
foreach row $skew_schedule {
  lassign $row group sinks
  if {[lindex $sinks 0] eq "register"} {
    foreach pin [skew_schedule_pins $sinks] {
      dict set operand_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $group
    }
  }
}

# Serpentine order: columns of the given width west to east, south to north in
# even columns and north to south in odd ones.
proc serpentine {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry name x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $entry]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer first stage must not end a chain, so the last flop that is
# not one moves to the end.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [lindex $chain $index 0]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan plan: a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

set column_width [expr {round(10.0 * $dbu)}]
set plan {}

# core_clk: balanced chains over vertical strips, loop operands kept together
set core [serpentine [dict get $flops core_clk] $column_width]
set operands {}
set others {}
foreach entry $core {
  if {[dict exists $operand_names [lindex $entry 0]]} {
    lappend operands $entry
  } else {
    lappend others $entry
  }
}
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $others $start [expr {$start + $per_chain - 1}]]
  incr start $per_chain
}
if {[llength $operands] != [dict size $operand_names]} {
  error "scan plan: [llength $operands] of [dict size $operand_names] loop operands found among the core_clk flops"
}
if {[llength $operands] > 0} {
  # the block joins the shortest chain
  set shortest 0
  for {set chain 1} {$chain < $core_chains} {incr chain} {
    if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
      set shortest $chain
    }
  }
  set chosen [lindex $chains $shortest]
  set middle [expr {[llength $chosen] / 2}]
  lset chains $shortest [concat [lrange $chosen 0 [expr {$middle - 1}]] $operands [lrange $chosen $middle end]]
  puts "scan plan: [llength $operands] loop operand flops kept together in chain $shortest"
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set plan $chain [list core_clk [safe_end [lindex $chains $chain]]]
}

# ref_clk and cfg_clk: one chain each
dict set plan 6 [list ref_clk [safe_end [serpentine [dict get $flops ref_clk] $column_width]]]
dict set plan 7 [list cfg_clk [safe_end [serpentine [dict get $flops cfg_clk] $column_width]]]

# plan file: one line per flop, chain and position
set out [open $build_dir/scan_chains.txt w]
puts $out "# chain clock position flop"
dict for {chain entry} $plan {
  lassign $entry clock members
  set position 0
  foreach member $members {
    puts $out "$chain $clock $position [lindex $member 0]"
    incr position
  }
  set last [lindex $members end 0]
  puts [format "scan plan: chain %d on %s, %d flops, ends on %s" $chain $clock [llength $members] $last]
  if {[string match *first_stage* $last]} {
    error "scan plan: chain $chain ends on a synchronizer's first stage"
  }
}
close $out
