# Holds a placed sra_aligner database to the floorplan and scan targets
# Run in openroad: CHECK_ODB=placed.odb openroad -no_init -exit scripts/check_floorplan.tcl

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/settings.tcl
set max_placed_utilization 0.70

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set failures 0
proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 14] {
      puts "     $problem"
    }
    if {[llength $problems] > 15} {
      puts "     and [expr {[llength $problems] - 15}] more"
    }
    incr ::failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]

set sized_area 0.0
foreach property {synthesized_cell_area synthesized_macro_area} {
  set found [odb::dbDoubleProperty_find $block $property]
  if {$found ne "NULL"} {
    set sized_area [expr {$sized_area + [$found getValue]}]
  }
}
set planned [expr {$sized_area / $core_area}]

set problems {}
if {abs($planned - $target_utilization) > 0.01} {
  lappend problems [format "synthesized area over the core is %.3f, planned %.2f" $planned $target_utilization]
}
if {$placed > $max_placed_utilization} {
  lappend problems [format "placed utilization %.3f is above %.2f" $placed $max_placed_utilization]
}
verdict [format "utilization: synthesized %.1f%% (plan %.0f%%), placed %.1f%% (at most %.0f%%)" \
  [expr {100 * $planned}] [expr {100 * $target_utilization}] [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]] $problems

# outline
set aspect [expr {$core_width / $core_height}]
set problems {}
if {$aspect < 1.0 || $aspect > $max_aspect} {
  lappend problems [format "core is %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
verdict [format "outline: core %.2f x %.2f um, aspect %.3f, wider than tall and at most %.2f" \
  $core_width $core_height $aspect $max_aspect] $problems

# macros
set problems {}
set m4_ys [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_ys 1] - [lindex $m4_ys 0]}]
set rows {south {} north {}}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[[$macro getMaster] getName] ne $macro_master} {
    lappend problems "$name is a [[$macro getMaster] getName]"
  }
  if {[$box xMin] < $middle} {
    lappend problems [format "%s starts at x %.3f, west of the core's centre %.3f" $name [um [$box xMin]] [um $middle]]
  }
  # The south row may stand up to one M4 pitch above the edge, to put its
  # mirrored pins on the tracks.
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {$south_gap >= 0 && $south_gap < $m4_pitch} {
    dict lappend rows south $macro
  } elseif {[$box yMax] == [$core yMax]} {
    dict lappend rows north $macro
  } else {
    lappend problems "$name is within one M4 pitch of neither the north nor the south core edge"
  }
}
if {[llength $macros] != 8} {
  lappend problems "[llength $macros] macros, planned 8"
}

# Read data face the band between the rows, and clock pins the outer edge.
set planned_orients {south {R180 MX} north {MY R0}}
set channels {}
dict for {row members} $rows {
  if {[llength $members] != 4} {
    lappend problems "$row row holds [llength $members] macros, planned 4"
    continue
  }
  set ordered {}
  foreach macro $members {
    lappend ordered [list [[$macro getBBox] xMin] $macro]
  }
  set ordered [lsort -integer -index 0 $ordered]
  foreach pair {{0 1} {2 3}} {
    set west [lindex $ordered [lindex $pair 0] 1]
    set east [lindex $ordered [lindex $pair 1] 1]
    lassign [dict get $planned_orients $row] west_orient east_orient
    if {[$west getOrient] ne $west_orient || [$east getOrient] ne $east_orient} {
      lappend problems "$row pair [$west getName], [$east getName] is [$west getOrient], [$east getOrient], planned $west_orient, $east_orient"
    }
    foreach macro [list $west $east] {
      set clock_y [[[$macro findITerm clk] getBBox] yMin]
      set read_y [[[$macro findITerm {rd_out[0]}] getBBox] yMin]
      if {($row eq "north") != ($clock_y > $read_y)} {
        lappend problems "$row [$macro getName] has its read data at the outer edge and its clock toward the band"
      }
      set pin_box [[$macro findITerm {rd_out[0]}] getBBox]
      if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - [lindex $m4_ys 0]) % $m4_pitch != 0} {
        lappend problems "$row [$macro getName] has its pins between M4 tracks"
      }
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {abs($width - $channel_width) > 0.5} {
      lappend problems [format "%s channel after %s is %.3f um wide, planned %.1f" $row [$west getName] $width $channel_width]
    }
    set west_clock [[$west findITerm clk] getBBox]
    set east_clock [[$east findITerm clk] getBBox]
    if {[$west_clock xMax] < [$west_box xMax] - 100 || [$east_clock xMin] > [$east_box xMin] + 100} {
      lappend problems "$row pair [$west getName], [$east getName] has pins away from its channel"
    }
    if {$row eq "south"} {
      set mouth_y [$west_box yMax]
    } else {
      set mouth_y [$west_box yMin]
    }
    lappend channels [list $row [$west_box xMax] [$east_box xMin] $mouth_y]
  }
}
verdict "macros: eight $macro_master in two rows of four at the north and south edges, east half, pairs around a ${channel_width} um channel, read data toward the band, pins on M4 tracks" $problems

# keep-outs
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getHalo]
  if {$box eq "NULL"} {
    lappend problems "[$macro getName] has no halo"
  } elseif {[$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    lappend problems "[$macro getName] halo is under $macro_halo um"
  }
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] \
      && [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      lappend problems "row [$row getName] reaches into the halo of [$macro getName]"
    }
  }
}
foreach channel $channels {
  lassign $channel row left right mouth_y
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right \
      && ([$box yMin] == $mouth_y || [$box yMax] == $mouth_y)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems [format "no soft blockage over the %s channel mouth at x %.3f to %.3f" $row [um $left] [um $right]]
  }
}
verdict "keep-outs: macro halos of $macro_halo um with no rows inside, soft blockages over the [llength $channels] channel mouths" $problems

# pins
set pin_groups [list \
  core {core_clk core_rst_n} WEST $pin_layer_side $west_lowest \
  ref {ref_*} WEST $pin_layer_side $west_middle \
  cfg {cfg_*} WEST $pin_layer_side $west_upper \
  residual {res_* canc_*} EAST $pin_layer_side $east_middle \
  scan {scan_*} SOUTH $pin_layer_bottom $south_west_end]
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  foreach {label patterns edge layer span} $pin_groups {
    foreach pattern $patterns {
      if {$group eq "" && [string match $pattern $name]} {
        set group $label
        set planned_edge $edge
        set planned_layer $layer
        set planned_span $span
      }
    }
  }
  if {$group eq ""} {
    lappend problems "$name belongs to no pin group"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge WEST
    set along [expr {$y / [$die dy]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge EAST
    set along [expr {$y / [$die dy]}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge SOUTH
    set along [expr {$x / [$die dx]}]
  } else {
    set edge NORTH
    set along [expr {$x / [$die dx]}]
  }
  lassign $planned_span low high
  if {$edge ne $planned_edge || $layer ne $planned_layer || $along < $low || $along > $high} {
    lappend problems [format "%s is on the %s edge on %s at %.3f of it, planned %s on %s within %s" \
      $name $edge $layer $along $planned_edge $planned_layer $planned_span]
  }
  incr checked
}
verdict "pins: $checked signal pins on their edges, layers and spans" $problems

# routing layers
set problems {}
set limits [open $repo_dir/signoff/sra_aligner.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> limit_top
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
if {$max_routing_layer ne $limit_top} {
  lappend problems "flow routes signals up to $max_routing_layer, limit $limit_top"
}
if {$top_supply_layer ne $limit_supply} {
  lappend problems "flow puts supply up to $top_supply_layer, limit $limit_supply"
}
set tech [$db getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $top_supply_layer} {
        lappend problems "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend problems "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
}
if {$supply_top != [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
  lappend problems "supply wires reach routing level $supply_top, planned $top_supply_layer"
}
verdict "layers: signals $min_routing_layer to $max_routing_layer (limit $limit_top), supply up to $top_supply_layer (limit $limit_supply)" $problems

# scan
# scan_en reaches the flops through the buffers that placement put on it
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $scan_enable_nets [$output getNet]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
proc on_scan_enable {iterm} {
  return [dict exists $::scan_enable_nets [$iterm getNet]]
}

set problems {}
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    if {![on_scan_enable [$inst findITerm SE]]} {
      lappend problems "clock gate [$inst getName] has SE off scan_en"
    }
  } elseif {[string match SDF* $master]} {
    incr flops
    if {![on_scan_enable [$inst findITerm SE]]} {
      lappend problems "[$inst getName] has SE off scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend problems "[$inst getName] has SI unconnected"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend problems "[$inst getName] is a $master, not a scan flop"
  }
}
if {$flops == 0} {
  lappend problems "no scan flops"
}
verdict "scan: $flops scan flops and $gates clock gates, SE on scan_en through [dict size $scan_enable_nets] nets of its buffer tree, no other flops" $problems

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
