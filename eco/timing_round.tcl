# Timing of the new paths after one round, on extracted parasitics
# Extraction drops the router's patches from the wires of its session, so
# this session never writes the database. It lists the endpoints that miss
# the hold target for the next session.

set ::clock_tree_built 1
set stage_input $::env(ECO_ROUND_INPUT)
source $::env(SRA_FLOW_DIR)/open_design.tcl
set out_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)

set spef_file $out_dir/eco_round_$round.spef
source $flow_dir/extract.tcl

# As in the routed ECO of the main flow, hold is kept at 12 ps at FF and
# setup at 30 ps at SS. The flow's SDC times both modes at once.
set hold_target 12.0
set setup_floor 30.0

foreach scene {ss ff} {
  foreach side {max min} {
    puts [format "eco round %d: %s %s, worst slack %.1f ps" $round $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}

set list_file [open $out_dir/eco_endpoints.txt]
set endpoints [split [string trim [read $list_file]] \n]
close $list_file

set short {}
set slow {}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco round %d: %-52s setup %7.1f ps, hold %6.1f ps" $round $endpoint $setup $hold]
  if {$hold < $hold_target} {
    lappend short $endpoint
  }
  if {$setup < $setup_floor} {
    lappend slow [list $endpoint $setup]
  }
}
if {[llength $slow] > 0} {
  error "eco round $round: setup under $setup_floor ps at [llength $slow] new endpoints: $slow"
}

set list_file [open $::env(ECO_SHORT_ENDPOINTS) w]
puts -nonewline $list_file [join $short \n]
close $list_file
puts "eco round $round: [llength $short] new endpoints under $hold_target ps of hold"
