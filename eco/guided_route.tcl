# Routes the listed nets in the ECO database itself, with every other net held
# The detailed router keeps the wires of a net that has no routing guide and
# routes only the nets that have one. So every guide of the block is cleared,
# the listed nets get the guides of the scratch session's global routing, and
# the router judges the new wires against the held ones exactly as sign-off
# reads them, corner and end-of-line rules included.

read_db $::env(ECO_ROUND_INPUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(SRA_FLOW_DIR)/settings.tcl
set_thread_count $::env(SRA_THREADS)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# router patches of a list of nets
proc patch_count {nets} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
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

set routed_nets {}
set list_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list_file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "guided_route: net $name is not in the database"
  }
  dict set routed_nets $name $net
}
close $list_file

set held {}
foreach net [$block getNets] {
  $net clearGuides
  if {![$net isSpecial] && ![dict exists $routed_nets [$net getName]]} {
    lappend held $net
  }
}
set held_patches [patch_count $held]

# listed nets: old wires off, scratch guides on
dict for {name net} $routed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
read_guides $::env(ECO_GUIDES)
set guided 0
set unguided {}
dict for {name net} $routed_nets {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "guided_route: [llength $unguided] listed nets have no guide: [lrange $unguided 0 9]"
}
puts "guided_route: [llength $held] nets held with $held_patches patches, $guided nets to route"

# The router also reports the block's own markers, which it cannot clear on
# nets without guides, so it stops after a few iterations and the markers
# that the start lacks are found by the check against the start.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(ECO_DRC_REPORT).antennas

set unrouted {}
dict for {name net} $routed_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "guided_route: [llength $unrouted] nets were left unrouted: [lrange $unrouted 0 9]"
}

set after [patch_count $held]
puts "guided_route: router patches of the held nets $held_patches before, $after after"
if {$after != $held_patches} {
  error "guided_route: the router changed the patches of held nets"
}
write_db $::env(ECO_ROUND_OUTPUT)
