# Splices the routed nets of one round into the ECO database

set ::clock_tree_built 1
set stage_input $::env(ECO_ROUND_INPUT)
source $::env(SRA_FLOW_DIR)/open_design.tcl
source [file dirname [info script]]/splice_routes.tcl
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

# Every patch of the held nets must reach the written database.
set names {}
set input [open $::env(ECO_ROUTED_NETS)]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    lappend names $name
  }
}
close $input
set listed {}
foreach name $names {
  lappend listed [$block findNet $name]
}
set before [patch_count [$block getNets]]
set replaced [patch_count $listed]

set spliced [splice_routes $block $::env(ECO_ROUTED_NETS)]
set added [patch_count $listed]
set after [patch_count [$block getNets]]
puts "eco round $round: [llength $spliced] nets spliced, router patches $before - $replaced + $added = $after"
if {$after != $before - $replaced + $added} {
  error "eco round $round: router patches were lost in the splice"
}
if {![design_is_routed]} {
  error "eco round $round: some nets are not routed after the splice"
}
write_db $::env(ECO_ROUND_OUTPUT)
