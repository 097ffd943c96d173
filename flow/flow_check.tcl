# Flow check on the placed database

set stage_input $::env(SRA_CHECK_ODB)
source $::env(SRA_FLOW_DIR)/open_design.tcl

set failures 0
set start [clock seconds]
proc verdict {name problems} {
  set elapsed [expr {[clock seconds] - $::start}]
  if {[llength $problems] == 0} {
    puts "PASS $name (${elapsed} s)"
  } else {
    puts "FAIL $name (${elapsed} s)"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     and [expr {[llength $problems] - 20}] more"
    }
    incr ::failures
  }
}

# Every object query of the constraints is checked one pattern at a time, so
# that a pattern matching nothing inside a list of patterns is caught too.
set unmatched {}
set current_sdc ""
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns {}
    set options {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -glob -- $word {
        -filter {
          lappend options $word [lindex $args [incr i]]
        }
        -of_objects {
          lappend options $word [lindex $args [incr i]]
          set of_objects 1
        }
        -quiet {}
        -* {
          lappend options $word
        }
        default {
          lappend patterns {*}$word
        }
      }
    }
    if {$of_objects} {
      set found [original_COMMAND -quiet {*}$options]
      if {[llength $found] == 0} {
        lappend ::unmatched "$::current_sdc: COMMAND $args"
      }
      return $found
    }
    foreach pattern $patterns {
      if {[llength [original_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "$::current_sdc: COMMAND $pattern"
      }
    }
    if {[llength $patterns] == 0} {
      return [original_COMMAND {*}$options]
    }
    return [original_COMMAND -quiet {*}$options $patterns]
  }]
}

# In mode shift OpenSTA passes no edge through a clock gate whose SE is held
# at 1 and does not check the D pins of scan flops. The registers and ring
# macros behind the gates, what they alone drive and those D pins are excused
# here, and sign-off times them. The clock pin is found by its Liberty clock
# role, because the macro's is named clk and a register's CLK.
proc stopped_register {inst} {
  set name [get_full_name $inst]
  if {![info exists ::stopped($name)]} {
    set ::stopped($name) 0
    set pin [original_get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
    while {[llength $pin] == 1} {
      set net [original_get_nets -quiet -of_objects $pin]
      set driver [original_get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_property [original_get_cells -of_objects $driver] ref_name]
      if {[string match ICG* $cell]} {
        set ::stopped($name) 1
        break
      }
      if {![string match BUF* $cell]} {
        break
      }
      set pin [original_get_pins -of_objects [original_get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  return $::stopped($name)
}

proc excused_in_shift {name} {
  if {[string first / $name] < 0} {
    set pins [original_get_ports $name]
  } else {
    set pins [original_get_pins $name]
    set inst [original_get_cells [file dirname $name]]
    if {[string match SDF* [get_property $inst ref_name]] && [file tail $name] eq "D"} {
      return 1
    }
    if {[stopped_register $inst]} {
      return 1
    }
  }
  set registers 0
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[catch {original_get_cells -of_objects $start} inst] || [llength $inst] == 0} {
      return 0
    }
    if {![stopped_register $inst]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# constraints of each mode
foreach sdc {sra_aligner.sdc func.sdc shift.sdc} {
  set current_sdc $sdc
  set problems {}
  if {[catch {read_sdc $flow_dir/$sdc} message]} {
    lappend problems "reading failed: $message"
  }
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  set excused 0
  set heading ""
  set items {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match "Warning:*" $line]} {
      set heading $line
      dict set items $heading {}
    } elseif {$line ne "" && $heading ne ""} {
      if {$sdc eq "shift.sdc" && [string match "*unconstrained endpoints*" $heading] && [excused_in_shift $line]} {
        incr excused
      } else {
        dict lappend items $heading $line
      }
    }
  }
  dict for {heading names} $items {
    if {[llength $names] > 0 || ![string match "*unconstrained endpoints*" $heading]} {
      lappend problems $heading {*}$names
    }
  }
  if {$excused > 0} {
    puts "note: $sdc leaves $excused endpoints untimed behind clock gates or on D pins of scan flops"
  }
  verdict "$sdc: check_setup (unconstrained endpoints, missing delays, clocks, loops)" $problems
}
verdict "constraints: every pattern matches an object" $unmatched

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
verdict "macros: [llength $macros] fixed, inside the core, on grid, apart; placement legal" $problems

# supply pins
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
verdict "supply pins: every one on its net, VDD and VSS grids connected" $problems

if {$failures > 0} {
  puts "flow check: $failures checks failed"
  exit 1
}
puts "flow check: all passed"
