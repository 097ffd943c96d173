# Delay buffers in front of the new endpoints that miss the hold target

set ::clock_tree_built 1
set stage_input $::env(ECO_ROUND_INPUT)
source $::env(SRA_FLOW_DIR)/open_design.tcl
set round $::env(ECO_ROUND)

# a BUFx2 at RVT, as the flow's hold buffers
set delay_cell BUFx2_ASAP7_75t_R
unset_dont_use [get_lib_cells */$delay_cell]

set list_file [open $::env(ECO_SHORT_ENDPOINTS)]
set short [split [string trim [read $list_file]] \n]
close $list_file

set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set routed {}
set added 0
foreach endpoint $short {
  set pin [get_pins $endpoint]
  set db_pin [sta::sta_to_db_pin $pin]
  dict set routed [[$db_pin getNet] getName] 1
  set box [[$db_pin getInst] getBBox]
  set name eco_saturation_hold_${round}_$added
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $name -net_name $name]]
  dict set routed [[[$buffer findITerm Y] getNet] getName] 1
  dict set routed [[[$buffer findITerm A] getNet] getName] 1
  puts "eco round $round: delay buffer [$buffer getName] at $endpoint"
  incr added
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose
global_connect

set next $::env(ECO_ROUND_OUTPUT)
write_db $next.odb
write_def $next.def
set list_file [open $next.nets w]
puts $list_file [join [lsort [dict keys $routed]] \n]
close $list_file
puts "eco round $round: $added delay buffers, [dict size $routed] nets to route again"
