# SATURATION register of release 1.4, added to the final database of release 1.3
# The change is the explicit list below: 11 scan flops, the subband encode and
# decode, the clear decode at the serve edge, the sticky update and one OR term
# in front of each read-data flop of bits 7:0. Nothing is swept or copied, and
# every start cell stays where it is.

set ::clock_tree_built 1
set stage_input $::env(ECO_START_ODB)
source $::env(SRA_FLOW_DIR)/open_design.tcl
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# start cells
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} register
    dict set registers $register $inst
  }
}

proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco saturation: register $name is not in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco saturation: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# existing nets, with the cell that anchors each one
# Every flop of the start is an SDFH, whose only output is QN, so the queried
# flop outputs are the inverted register values.
set anchors {}
proc source_net {key inst pin} {
  set net [pin_net $inst $pin]
  dict set ::sources $key $net
  dict set ::anchors [$net getName] [location $inst]
}

for {set k 1} {$k < 8} {incr k} {
  source_net write_select_n$k [register [bit u_weight_engine.write_select $k]] QN
}
source_net saturated_event_n [register u_weight_engine.saturated_event] QN
source_net core_reset_n [register u_core_reset.rst] QN
for {set i 0} {$i < 8} {incr i} {
  source_net request_addr_n$i [register [bit u_cfg_port.request_addr $i]] QN
  source_net access_addr_n$i [register [bit u_cfg_regs.access_addr $i]] QN
  source_net request_wdata$i [register [bit u_cfg_regs.preset_value $i]] D
  source_net rdata$i [register [bit u_cfg_regs.ack_rdata $i]] D
}
source_net request_we_n [register u_cfg_port.request_we] QN

# access_wdata of cfg_regs is named preset_value in the netlist, after the
# output that it drives. Its D pins carry request_wdata.
source_net access_we_n [register u_cfg_regs.access_we] QN

# The enable of the access gate is serve OR rst. Any term that uses it is also
# ANDed with the inverted core reset, so it stands for serve.
set access_gate [$block findInst u_cfg_regs.u_access_gate.u_cell]
if {$access_gate eq "NULL"} {
  error "eco saturation: the access clock gate is not in the start database"
}
source_net serve_or_reset $access_gate ENA

# clock leaves and scan enable
# The sticky bits go on the leaf of STATUS, the subband on the leaf of
# saturated_event. Both are leaves of the free core_clk tree.
set status_flop [register [bit u_cfg_regs.status 4]]
set event_flop [register u_weight_engine.saturated_event]
set status_leaf [pin_net $status_flop CLK]
set event_leaf [pin_net $event_flop CLK]
set scan_enable [pin_net $status_flop SE]
foreach {name leaf} [list status $status_leaf event $event_leaf] {
  if {[$leaf getSigType] ne "CLOCK"} {
    error "eco saturation: the $name leaf [$leaf getName] is not a clock net"
  }
}

# offset groups of the skew schedule
set groups {}
foreach row $skew_schedule {
  lassign $row group sinks
  if {[lindex $sinks 0] eq "register"} {
    foreach pin [skew_schedule_pins $sinks] {
      dict set groups [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $group
    }
  }
}
foreach flop [list $status_flop $event_flop] {
  if {[dict exists $groups [$flop getName]]} {
    error "eco saturation: [$flop getName] is in offset group [dict get $groups [$flop getName]]"
  }
}

# the list
set cells {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco saturation: net $name exists already"
  }
  $net setSigType SIGNAL
  dict set ::sources $name $net
  lappend ::new_nets $name
  return $net
}

# cell NAME MASTER {PIN KEY ...}, where KEY is a source or a new net
proc cell {name master connections} {
  set lib_master [$::db findMaster ${master}_ASAP7_75t_L]
  if {$lib_master eq "NULL"} {
    error "eco saturation: no master ${master}_ASAP7_75t_L"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "eco saturation: instance $name exists already"
  }
  foreach {pin key} $connections {
    if {[dict exists $::sources $key]} {
      set net [dict get $::sources $key]
    } else {
      set net [new_net $key]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::cells $inst
  return $inst
}

proc flop {name leaf d q} {
  set inst [cell $name SDFHx1 [list D $d QN $q]]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $::scan_enable
  return $inst
}

# subband of the bank write, beside saturated_event
set subband_inputs {{1 3 5 7} {2 3 6 7} {4 5 6 7}}
set subband_flops {}
for {set i 0} {$i < 3} {incr i} {
  set pins {}
  foreach pin {A B C D} k [lindex $subband_inputs $i] {
    lappend pins $pin write_select_n$k
  }
  cell eco_saturation_subband_none_$i AND4x1 [concat $pins [list Y eco_saturation_subband_none_$i]]
  cell eco_saturation_subband_any_$i INVx1 [list A eco_saturation_subband_none_$i Y eco_saturation_subband_d_$i]
  lappend subband_flops [flop "[bit u_weight_engine.saturated_subband $i]\$_DFF_P_" $event_leaf \
    eco_saturation_subband_d_$i eco_saturation_subband_n_$i]
}

# event of each subband
cell eco_saturation_event INVx1 {A saturated_event_n Y eco_saturation_event}
for {set i 0} {$i < 3} {incr i} {
  cell eco_saturation_subband_$i INVx1 [list A eco_saturation_subband_n_$i Y eco_saturation_subband_$i]
}
for {set k 0} {$k < 8} {incr k} {
  set pins {A eco_saturation_event}
  foreach pin {B C D} i {0 1 2} {
    lappend pins $pin [expr {($k >> $i) & 1 ? "eco_saturation_subband_$i" : "eco_saturation_subband_n_$i"}]
  }
  cell eco_saturation_hit_$k AND4x1 [concat $pins [list Y eco_saturation_hit_$k]]
}

# clear, a write to 0x04 at the serve edge
cell eco_saturation_clear_high AND4x1 {A request_addr_n7 B request_addr_n6 C request_addr_n5 D request_addr_n4
  Y eco_saturation_clear_high}
cell eco_saturation_clear_low AND3x1 {A request_addr_n3 B request_addr_n1 C request_addr_n0 Y eco_saturation_clear_low}
cell eco_saturation_clear_write NOR2x1 {A request_addr_n2 B request_we_n Y eco_saturation_clear_write}
cell eco_saturation_clear AND4x1 {A eco_saturation_clear_high B eco_saturation_clear_low C eco_saturation_clear_write
  D serve_or_reset Y eco_saturation_clear}

# sticky bits
set sticky_flops {}
for {set k 0} {$k < 8} {incr k} {
  cell eco_saturation_keep_$k AOI21x1 [list A1 eco_saturation_clear A2 request_wdata$k B eco_saturation_n_$k \
    Y eco_saturation_keep_$k]
  cell eco_saturation_next_$k OA21x2 [list A1 eco_saturation_keep_$k A2 eco_saturation_hit_$k B core_reset_n \
    Y eco_saturation_next_$k]
  lappend sticky_flops [flop "[bit u_cfg_regs.saturation $k]\$_SDFF_PP0_" $status_leaf \
    eco_saturation_next_$k eco_saturation_n_$k]
}

# read of 0x04
cell eco_saturation_read_high AND4x1 {A access_addr_n7 B access_addr_n6 C access_addr_n5 D access_addr_n4
  Y eco_saturation_read_high}
cell eco_saturation_read_low AND4x1 {A access_addr_n3 B access_addr_n1 C access_addr_n0 D access_we_n
  Y eco_saturation_read_low}
cell eco_saturation_read_bit2 INVx1 {A access_addr_n2 Y eco_saturation_read_bit2}
cell eco_saturation_read_n NAND3x1 {A eco_saturation_read_high B eco_saturation_read_low C eco_saturation_read_bit2
  Y eco_saturation_read_n}
for {set i 0} {$i < 8} {incr i} {
  cell eco_saturation_read_$i NOR2x1 [list A eco_saturation_read_n B eco_saturation_n_$i Y eco_saturation_read_$i]

  # The OR term goes between the old read value and the D pin.
  set rdata_flop [register [bit u_cfg_regs.ack_rdata $i]]
  set d_pin [$rdata_flop findITerm D]
  $d_pin disconnect
  cell eco_saturation_rdata_$i OR2x2 [list A rdata$i B eco_saturation_read_$i Y eco_saturation_rdata_$i]
  $d_pin connect [dict get $sources eco_saturation_rdata_$i]
  dict set anchors eco_saturation_rdata_$i [location $rdata_flop]
}
set listed [llength $cells]
puts "eco saturation: $listed cells in the list, [llength $new_nets] new nets"

# placement targets
# Flops start at the flop they sit beside, gates at the mean of what they
# connect to, which settles in a few rounds.
set targets {}
foreach inst $cells {
  dict set targets [$inst getName] [location [expr {[lsearch -exact $subband_flops $inst] >= 0 ? $event_flop : $status_flop}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $cells {
    if {[lsearch -exact [concat $subband_flops $sticky_flops] $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] x y
        } elseif {[dict exists $anchors [$net getName]]} {
          lassign [dict get $anchors [$net getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

# free sites beside the loads, in place of filler
remove_fillers
foreach inst $cells {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}
legalize

# scan chains
# Each group of new flops goes into the core chain of the nearest chained flop,
# after a flop whose successor is not in the same offset group, so that no
# chain enters a group twice.
set order_lines {}
set order_file [open $::env(ECO_START_SCAN_ORDER)]
foreach line [split [string trimright [read $order_file] \n] \n] {
  lappend order_lines $line
}
close $order_file

proc netlist_name {name} {
  return [string map {\\ {}} $name]
}

proc order_position {name} {
  return [lsearch -exact $::order_lines "flop [netlist_name $name] core_clk"]
}

proc insert_in_chain {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [location $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  set best_distance 1e18
  foreach line $::order_lines {
    if {![regexp {^flop (\S+) core_clk$} $line -> name]} {
      continue
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [lsearch -exact $::cells $inst] >= 0} {
      continue
    }
    lassign [location $inst] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance >= $best_distance} {
      continue
    }
    set position [order_position [$inst getName]]
    set next [lindex $::order_lines $position+1]
    set group [expr {[dict exists $::groups [$inst getName]] ? [dict get $::groups [$inst getName]] : ""}]
    if {$group ne "" && [regexp {^flop (\S+) } $next -> next_name]} {
      set next_key [string map {[ \\[ ] \\]} $next_name]
      if {[dict exists $::groups $next_key] && [dict get $::groups $next_key] eq $group} {
        continue
      }
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco saturation: no chained flop to insert after"
  }

  # successor, a flop or the scan_out buffer
  set position [order_position [$best getName]]
  set next [lindex $::order_lines $position+1]
  if {[regexp {^flop (\S+) } $next -> next_name]} {
    set successor [[$::block findInst [string map {[ \\[ ] \\]} $next_name]] findITerm SI]
  } elseif {[regexp {^scan_out scan_out\[(\d+)\]$} $next -> chain]} {
    set successor [[$::block findInst scan_out_buffer_$chain] findITerm A]
  } else {
    error "eco saturation: unexpected line after [$best getName] in the scan order: $next"
  }

  # nearest neighbour order from the flop before
  set remaining $flops
  set chain_order {}
  set from [location $best]
  while {[llength $remaining] > 0} {
    set pick ""
    set pick_distance 1e18
    foreach flop $remaining {
      lassign [location $flop] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $pick_distance} {
        set pick $flop
        set pick_distance $distance
      }
    }
    lappend chain_order $pick
    set remaining [lsearch -all -inline -not -exact $remaining $pick]
    set from [location $pick]
  }

  set scan_net [$successor getNet]
  foreach flop $chain_order {
    [$flop findITerm SI] connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $scan_net

  set lines {}
  foreach flop $chain_order {
    lappend lines "flop [netlist_name [$flop getName]] core_clk"
  }
  set ::order_lines [linsert $::order_lines $position+1 {*}$lines]
  puts "eco saturation: [llength $flops] flops after [netlist_name [$best getName]], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  return [list [$successor getNet] $successor]
}
set scan_links {}
lappend scan_links [insert_in_chain $sticky_flops]
lappend scan_links [insert_in_chain $subband_flops]

# chain lengths in the order file
set chain_line -1
set length 0
for {set index 0} {$index <= [llength $order_lines]} {incr index} {
  set line [lindex $order_lines $index]
  if {$index == [llength $order_lines] || [regexp {^chain } $line]} {
    if {$chain_line >= 0} {
      lassign [lindex $order_lines $chain_line] word chain clock
      lset order_lines $chain_line "chain $chain $clock $length"
    }
    set chain_line $index
    set length 0
  } elseif {[regexp {^flop } $line]} {
    incr length
  }
}
set order_file [open $out_dir/scan_order.txt w]
puts $order_file [join $order_lines \n]
close $order_file

global_connect

# endpoints of the new paths, for the timing rounds after routing
set endpoints {}
foreach inst [concat $subband_flops $sticky_flops] {
  lappend endpoints [$inst getName]/D [$inst getName]/SI
}
for {set i 0} {$i < 8} {incr i} {
  lappend endpoints "[[register [bit u_cfg_regs.ack_rdata $i]] getName]/D"
}
foreach link $scan_links {
  set successor [lindex $link 1]
  lappend endpoints "[[$successor getInst] getName]/[[$successor getMTerm] getName]"
}
set list_file [open $out_dir/eco_endpoints.txt w]
puts $list_file [join $endpoints \n]
close $list_file
check_placement -verbose

# nets to route: the new ones and every net whose pins changed
set routed {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set routed [$net getName] 1
    }
  }
}
# Held wires over the new flops. SDFH has M2 and V1 inside, which the
# router sees as fixed, as it sees the held wires, so it would not report a
# held M2 wire across a new flop. Such nets are routed again.
set flop_boxes {}
set margin 40
foreach inst [concat $subband_flops $sticky_flops] {
  set box [$inst getBBox]
  lappend flop_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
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
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M1" ni $layers && "M2" ni $layers} {
        continue
      }
      foreach box $flop_boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          dict set crossing [$net getName] 1
        }
      }
    }
  }
}
puts "eco saturation: [dict size $crossing] held nets cross the new flops on M1 or M2"
set routed [dict merge $routed $crossing]

set list_file [open $out_dir/eco_nets.txt w]
puts $list_file [join [lsort [dict keys $routed]] \n]
close $list_file

set list_file [open $out_dir/eco_cells.txt w]
foreach inst $cells {
  lassign [location $inst] x y
  puts $list_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $list_file
puts "eco saturation: $listed listed cells, [dict size $routed] nets to route"

global_connect

write_db $out_dir/7_1_eco_cells.odb
write_def $out_dir/7_1_eco_cells.def
file copy -force $out_dir/eco_nets.txt $out_dir/7_1_eco_cells.nets
