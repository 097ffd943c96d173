# Clock skew schedule of core_clk, offsets in ps from the mean register arrival

# Each row is one offset group. A sink pattern is either "master NAME PIN",
# every instance of that macro, or "register PATTERN PIN", the registers whose
# flat names match. The rows expand over the eight rings and the eight subbands.
set skew_schedule {
  {ring_macros
    {master fakeram_256x64 clk}
    -60
    "Macro inputs need 50 ps of hold at every corner; an early macro clock covers most of it and leaves the read path 60 ps"}
  {loop_operands
    {register {u_weight_engine.phase_operand* u_weight_engine.rotation_operand*} CLK}
    -40
    "The weight loop has exactly 8 stages; select and phase-rate update lend time to the product stages they feed"}
}

# Clock pins of one row, found by query in the linked netlist
proc skew_schedule_pins {sinks} {
  lassign $sinks kind pattern pin_name
  switch $kind {
    master {
      set cells [get_cells -quiet -filter "ref_name == $pattern" *]
    }
    register {
      foreach register [all_registers -cells] {
        set is_register([get_full_name $register]) 1
      }
      set cells {}
      foreach name $pattern {
        foreach cell [get_cells -quiet $name] {
          if {[info exists is_register([get_full_name $cell])]} {
            lappend cells $cell
          }
        }
      }
    }
    default {
      error "skew schedule: unknown sink kind $kind"
    }
  }
  set pins [get_pins -quiet -of_objects $cells -filter "name == $pin_name"]
  if {[llength $pins] == 0} {
    error "skew schedule: $kind $pattern $pin_name matches no clock pin"
  }
  return $pins
}

# Driver of a schedule pin in the clock tree, as a database instance
# A ring macro is clocked through its own clock gate, which is not a driver of
# the schedule. The pair buffer in front of the gate is, so the lookup steps
# back through the gate to the net on its clock pin.
proc skew_schedule_driver {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
  }
  return $driver
}
