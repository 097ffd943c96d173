# Floorplan of sra_aligner

set stage_input $::env(SRA_SYNTH_ODB)
source $::env(SRA_FLOW_DIR)/open_design.tcl

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $target_aspect)}]
set core_height [expr {round($core_height / $outline_grid) * $outline_grid}]
set core_width [expr {round($core_area / $core_height / $width_grid) * $width_grid}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# the sizing is kept in the database for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ring macros
# Each row holds two mirrored pairs whose pin edges face a shared channel. The
# read data and the clock sit at opposite ends of the pin edge, and the north
# row stands as MY, R0 and the south row as R180, MX, so that read data face
# the band between the rows and every clock pin lies at the outer core edge.
set named {}
foreach macro $macros {
  lappend named [list [$macro getName] $macro]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $named] {
  lappend macros [lindex $entry 1]
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set site 0.054

proc snap_down {x origin step} {
  return [expr {$origin + floor(($x - $origin) / $step + 1e-9) * $step}]
}

set east_r0 [snap_down [expr {$core_urx - $macro_width}] $core_llx $site]
set east_my [snap_down [expr {$east_r0 - $channel_width - $macro_width}] $core_llx $site]
set west_r0 [snap_down [expr {$east_my - $pair_gap - $macro_width}] $core_llx $site]
set west_my [snap_down [expr {$west_r0 - $channel_width - $macro_width}] $core_llx $site]
set columns [list $west_my $west_r0 $east_my $east_r0]
set row_orients {south {R180 MX R180 MX} north {MY R0 MY R0}}

# The south row moves up by the part of an M4 pitch that puts its pins back on
# the tracks. Mirrored in y and flush with the core edge, its pins fell halfway
# between two tracks, and detailed routing stopped with DRT-0255 on a read-data
# pin that it could not reach.
set track_ys [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
set track_origin [lindex $track_ys 0]
set track_step [expr {[lindex $track_ys 1] - $track_origin}]
set pin_box [lindex [[lindex [[[[lindex $macros 0] getMaster] findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set mirrored_pin [expr {round($core_lly * $dbu) + [[[lindex $macros 0] getMaster] getHeight] - $pin_center}]
set track_shift [expr {($track_step - ($mirrored_pin - $track_origin) % $track_step) % $track_step}]
set south_y [expr {$core_lly + $track_shift / double($dbu)}]
set north_y [expr {$core_ury - $macro_height}]
puts [format "floorplan: south row %.3f um above the core edge, pins on M4 tracks" [expr {$south_y - $core_lly}]]

# rings 0 to 3 south and 4 to 7 north, west to east
foreach macro $macros index {0 1 2 3 4 5 6 7} {
  set row [expr {$index < 4 ? "south" : "north"}]
  set x [lindex $columns [expr {$index % 4}]]
  set orient [lindex [dict get $row_orients $row] [expr {$index % 4}]]
  set y [expr {$index < 4 ? $south_y : $north_y}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$macro getName] $x $y $orient]
}

# keep-outs
# An instance halo is given as its widths on each side, not as a box.
foreach macro $macros {
  set halo [um $macro_halo]
  odb::dbBox_create $macro $halo $halo $halo $halo
}

# The channel mouths face the band between the rows. Logic placed there would
# take the tracks that every channel net leaves by.
foreach left [list [expr {$west_my + $macro_width}] [expr {$east_my + $macro_width}]] \
  right [list $west_r0 $east_r0] {
  set south_edge [expr {$south_y + $macro_height}]
  create_blockage -soft -region [list $left $south_edge $right [expr {$south_edge + $mouth_depth}]]
  create_blockage -soft -region [list $left [expr {$north_y - $mouth_depth}] $right $north_y]
}

# tap and end cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    set group {}
    foreach port $ports {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set die_height [expr {$core_ury + $core_margin}]
set die_width [expr {$core_urx + $core_margin}]
proc span {edge fractions length} {
  lassign $fractions low high
  return [format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]]
}

set pin_groups [list \
  [span left $west_lowest $die_height] {core_clk core_rst_n} \
  [span left $west_middle $die_height] {ref_clk ref_rst_n ref_data* ref_valid} \
  [span left $west_upper $die_height] {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} \
  [span right $east_middle $die_height] {res_data* res_index* res_valid canc_data* canc_valid} \
  [span bottom $south_west_end $die_width] {scan_en scan_in* scan_out*}]
set placed 0
foreach {region patterns} $pin_groups {
  set names [port_names $patterns]
  set_io_pin_constraint -region $region -pin_names $names -group -order
  incr placed [llength $names]
}
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed of [llength [get_ports *]] ports have a pin group"
}
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_bottom -min_distance 4 -min_distance_in_tracks

report_design_area
write_db $build_dir/2_1_floorplan.odb
