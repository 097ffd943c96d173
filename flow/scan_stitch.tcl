# Scan chain stitching from the chain plan, then detailed placement

set stage_input $::env(SRA_BUILD_DIR)/3_3_place_dp.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

file delete $build_dir/scan_order.txt

set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

# chain plan
set chains {}
set plan [open $build_dir/scan_chains.txt]
set number 0
foreach line [split [read $plan] \n] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (\d+) (\S+)$} $line -> chain clock position name]} {
    error "scan stitch: line $number of the chain plan is not a chain line: $line"
  }
  dict lappend chains $chain $name
  dict set chain_clocks $chain $clock
}
close $plan

# offset groups of the skew schedule, by database name
set groups {}
foreach row $skew_schedule {
  lassign $row group sinks
  if {[lindex $sinks 0] eq "register"} {
    foreach pin [skew_schedule_pins $sinks] {
      dict set groups [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $group
    }
  }
}

# pin location of a port, for its buffer
proc port_location {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMin], [$::core yMin])}]
  return [list $x $y]
}

proc place_buffer {name location} {
  set buffer [odb::dbInst_create $::block $::port_buffer $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chains are not corrected for the inversion of SDFHx1. Every flop passes QN to
# the next SI, so a chain of odd length returns the pattern inverted, and the
# test program applies the parity of the chain length.
dict for {chain names} $chains {
  set previous NULL
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan stitch: $name of chain $chain is not in the database"
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous eq "NULL"} {
      # scan_in through a buffer
      set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
      set buffer [place_buffer scan_in_buffer_$chain [port_location "scan_in\[$chain\]"]]
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $buffered
      $scan_input connect $buffered
    } else {
      $scan_input connect [[$previous findITerm QN] getNet]
    }
    set previous $flop
  }

  # The RTL ties scan_out low with one tie cell per port. The tie cell is
  # removed and the last QN drives the port through a buffer.
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set buffer [place_buffer scan_out_buffer_$chain [port_location "scan_out\[$chain\]"]]
  [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$buffer findITerm Y] connect $output_net
  puts [format "scan stitch: chain %d, %d flops from scan_in\[%d\] to scan_out\[%d\]" \
    $chain [llength $names] $chain $chain]
}

# chain rules
# Every rule is checked before the stage fails, so one run lists all the
# faults of a plan.
set failures {}
set flop_clocks {}
set netlist_names {}
dict for {chain names} $chains {
  if {[string match *first_stage* [lindex $names end]]} {
    lappend failures "chain $chain ends on a synchronizer's first stage"
  }
  set entries {}
  set inside ""
  foreach name $names {
    set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : ""}]
    if {$group ne "" && $group ne $inside} {
      dict incr entries $group
    }
    set inside $group
  }
  dict for {group count} $entries {
    if {$count > 1} {
      lappend failures "chain $chain enters the $group group $count times"
    }
  }
  foreach name $names {
    set cell [get_cells $name]
    dict set netlist_names $name [get_full_name $cell]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_name $clock]
    }
    dict set flop_clocks $name $clocks
    if {$clocks ne [list [dict get $chain_clocks $chain]]} {
      lappend failures "chain $chain on [dict get $chain_clocks $chain] holds $name on {$clocks}"
    }
  }
}

# every flop in exactly one chain
set stitched 0
dict for {chain names} $chains {
  incr stitched [llength $names]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$stitched != $flops} {
  lappend failures "$stitched flops in chains, $flops in the design"
}

foreach failure $failures {
  puts "scan stitch: FAIL $failure"
}
if {[llength $failures] > 0} {
  error "scan stitch: [llength $failures] chain rules broken"
}

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/3_4_scan_stitched.odb

# Chain order for test, in netlist names, which carry no escapes
set order [open $build_dir/scan_order.txt w]
puts $order "# scan chain order from scan in to scan out"
dict for {chain names} $chains {
  set clock [dict get $chain_clocks $chain]
  puts $order "chain $chain $clock [llength $names]"
  puts $order "scan_in scan_in\[$chain\]"
  foreach name $names {
    puts $order "flop [dict get $netlist_names $name] [dict get $flop_clocks $name]"
  }
  puts $order "scan_out scan_out\[$chain\]"
}
close $order
