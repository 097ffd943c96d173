# Global routing of the listed nets of a DEF with every other net held
# This session reads the DEF into a scratch database and turns the wires of
# every other signal and clock net into special wires, so that the global
# router routes the listed nets alone and counts the held wires as blockages.
# The guides go to guided_route.tcl, which routes the nets in the ECO
# database.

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

# global routing of the listed nets
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose

write_guides $::env(ECO_GUIDES)
puts "held_route: guides of [dict size $routed_nets] nets written to $::env(ECO_GUIDES)"
