# Clock and input arrivals shared by the layout stages

# Late SS arrival of the active edge at each pin, in ps, by clock and then by
# pin name. The mean of the schedule counts only registers without an offset,
# and the routed clock report takes its arrivals the same way.
proc late_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock corner
      if {$corner eq "ss"} {
        dict set arrivals $clock [get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
}

# shift-mode input floor
# In shift mode the functional inputs have no minimum delay, while the flow
# constraints give them the func budget. Hold is repaired and checked against
# the floor, so every hold figure of a stage that calls this includes it.
proc shift_input_floor {} {
  foreach {clock ports} {
    core_clk {res_data[*] res_index[*] res_valid}
    ref_clk {ref_data[*] ref_valid}
    cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  } {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
  }
}
