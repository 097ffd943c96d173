# Scan chain stitching from the chain plan, then detailed placement

set stage_input $::env(SRA_BUILD_DIR)/3_3_place_dp.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

# chain plan
set chains {}
set plan [open $build_dir/scan_chains.txt]
foreach line [split [read $plan] \n] {
  if {[regexp {^(\d+) (\S+) (\d+) (\S+)$} $line -> chain clock position name]} {
    dict lappend chains $chain $name
    dict set chain_clocks $chain $clock
  }
}
close $plan

# The plan keys the loop operands by their STA names, which lack the escapes
# of the database names, so it scatters them over several chains. They are
# gathered here into one block in the middle of the shortest core_clk chain.
set operands {}
foreach pin [skew_schedule_pins [lindex $skew_schedule 1 1]] {
  dict set operands [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set gathered {}
dict for {chain names} $chains {
  set kept {}
  foreach name $names {
    if {[dict exists $operands $name]} {
      lappend gathered $name
    } else {
      lappend kept $name
    }
  }
  dict set chains $chain $kept
}
set shortest ""
dict for {chain names} $chains {
  if {[dict get $chain_clocks $chain] eq "core_clk" &&
      ($shortest eq "" || [llength $names] < [llength [dict get $chains $shortest]])} {
    set shortest $chain
  }
}
set names [dict get $chains $shortest]
set middle [expr {[llength $names] / 2}]
dict set chains $shortest [concat [lrange $names 0 [expr {$middle - 1}]] $gathered [lrange $names $middle end]]
puts "scan stitch: [llength $gathered] loop operand flops gathered into chain $shortest"

# Where a port's pin is, for the buffer that goes beside it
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
# test program applies the parity of each chain's length.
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
      # scan_in through its own buffer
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

  # The RTL ties scan_out low, one tie cell for the port. The tie goes and the
  # last QN drives the port through a buffer.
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

# A chain must not end on a synchronizer's first stage, and must enter the
# loop operand group at most once.
dict for {chain names} $chains {
  if {[string match *first_stage* [lindex $names end]]} {
    error "scan stitch: chain $chain ends on a synchronizer's first stage"
  }
  set entries 0
  set inside 0
  foreach name $names {
    set member [dict exists $operands $name]
    if {$member && !$inside} {
      incr entries
    }
    set inside $member
  }
  if {$entries > 1} {
    error "scan stitch: chain $chain enters the loop operands $entries times"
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
  error "scan stitch: $stitched flops in chains, $flops in the design"
}

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/3_4_scan_stitched.odb
