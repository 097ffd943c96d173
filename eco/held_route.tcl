# Routes the listed nets of a DEF with every other net held
# The detailed router reworks the whole die when it runs on a routed block, so
# this session reads the DEF into a scratch database, turns the wires of every
# other signal and clock net into special wires, which the router keeps as
# fixed shapes, and routes the listed nets alone. Their routing is written to a
# DEF of its own, to be spliced into the ECO database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(SRA_FLOW_DIR)/settings.tcl
set_thread_count $::env(SRA_THREADS)

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set routed_nets {}
set list_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list_file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held_route: net $name is not in the DEF"
  }
  dict set routed_nets $name 1
}
close $list_file

# held nets
# Each shape of the routed wire becomes a box of a special wire, vias as vias,
# so the router sees exactly the metal that the DEF holds.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_nets $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net FIXED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# The path iterator leaves out the router's patches, so they are read from
# the DEF and added to the held nets as boxes.
set patches 0
set input [open $::env(ECO_DEF)]
set in_nets 0
set name ""
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    continue
  }
  if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
      -> layer_name x y dx1 dy1 dx2 dy2]} {
    if {[dict exists $routed_nets $name]} {
      continue
    }
    set net [$block findNet $name]
    set special_wire [lindex [$net getSWires] 0]
    if {$special_wire eq ""} {
      error "held_route: net $name has a patch and no held wire"
    }
    odb::dbSBox_create $special_wire [[ord::get_db_tech] findLayer $layer_name] [expr {$x + $dx1}] [expr {$y + $dy1}] \
      [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    incr patches
  } elseif {[string match "*RECT*" $line]} {
    error "held_route: patch not read: $line"
  }
}
close $input
puts "held_route: $held nets held with $held_shapes shapes and $patches patches, [dict size $routed_nets] nets to route"

# routing of the listed nets
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
# A handful of routed nets meet a held wire at a pin that the held wire
# passes. The router cannot move the held wire, so the markers stay. The run
# stops early and names the held nets, which the next attempt routes too.
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 10 -verbose 1
check_antennas -report_file $::env(ECO_DRC_REPORT).antennas

set report [open $::env(ECO_DRC_REPORT)]
set markers 0
set conflicts {}
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {![dict exists $routed_nets $name]} {
        dict set conflicts $name 1
      }
    }
  }
}
close $report
set conflict_file [open $::env(ECO_DRC_REPORT).held w]
puts -nonewline $conflict_file [join [dict keys $conflicts] \n]
close $conflict_file
puts "held_route: $markers router markers, [dict size $conflicts] held nets among them"

set unrouted {}
dict for {name unused} $routed_nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "held_route: [llength $unrouted] nets were left unrouted: [lrange $unrouted 0 9]"
}

# routing of the listed nets, cut from the DEF
set def_file $::env(ECO_ROUTED_NETS).def
write_def $def_file
set input [open $def_file]
set output [open $::env(ECO_ROUTED_NETS) w]
set in_nets 0
set copying 0
set copied 0
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {!$copying && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed_nets $name]} {
    set copying 1
    incr copied
  }
  if {$copying} {
    puts $output $line
    if {[regexp {;\s*$} $line]} {
      set copying 0
    }
  }
}
close $input
close $output
file delete $def_file
if {$copied != [dict size $routed_nets]} {
  error "held_route: $copied of [dict size $routed_nets] nets found in the routed DEF"
}
puts "held_route: routing of $copied nets written to $::env(ECO_ROUTED_NETS)"
