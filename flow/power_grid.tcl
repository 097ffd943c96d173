# Power grid of sra_aligner

set stage_input $::env(SRA_BUILD_DIR)/2_1_floorplan.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7

source $flow_dir/bump_plan.tcl

# Each rail gets five M8 and M9 straps per bump pitch, and the rails alternate
# at half that pitch. The stagger is then an odd number of half pitches, so
# every bump sits on its own rail.
set top_width 1.6
set top_pitch [expr {$bump_pitch / 5}]
set top_half [expr {$top_pitch / 2}]
if {fmod($bump_stagger / $top_half, 2) != 1} {
  error "power_grid: the bump stagger is not an odd number of half strap pitches"
}
set dbu [$block getDbUnitsPerMicron]
set top_track [expr {[[[$db getTech] findLayer M9] getPitch] / double($dbu)}]

# The straps must stay inside the core, so the pattern moves towards the
# origin, in whole M9 tracks, until the strap under the last bump of either
# rail fits.
proc top_strap_start {core_low core_high die_size} {
  global bump_pitch bump_stagger bump_first bump_pad top_width top_half top_track
  set shift 0.0
  foreach first [list $bump_first [expr {$bump_first + $bump_stagger}]] {
    set last [expr {$first + (ceil(($die_size - $first) / $bump_pitch) - 1) * $bump_pitch}]
    set shift [expr {min($shift, $core_high - $top_width / 2 - $last)}]
  }
  set shift [expr {floor($shift / $top_track) * $top_track}]
  if {-$shift > ($bump_pad - $top_width) / 2} {
    error "power_grid: no strap inside the core can reach the bump at the core edge"
  }

  # first strap inside the core, of either rail
  set vdd [expr {$bump_first + $shift - $core_low - $top_width / 2}]
  set steps [expr {floor($vdd / $top_half)}]
  set offset [expr {$vdd - $steps * $top_half + $top_width / 2}]
  set starts_with [expr {fmod($steps, 2) == 0 ? "POWER" : "GROUND"}]
  return [list [format %.3f $offset] $starts_with]
}

set core [$block getCoreArea]
set die [$block getDieArea]
lassign [top_strap_start [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]] m8_offset m8_starts_with
lassign [top_strap_start [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}]] m9_offset m9_starts_with
puts [format "power_grid: M8 offset %.3f from %s, M9 offset %.3f from %s, pitch %.3f" \
  $m8_offset $m8_starts_with $m9_offset $m9_starts_with $top_pitch]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_half - $top_width}] \
  -pitch $top_pitch -offset $m8_offset -starts_with $m8_starts_with
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_half - $top_width}] \
  -pitch $top_pitch -offset $m9_offset -starts_with $m9_starts_with
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Sparse M7 straps join M6 to M8, because pdngen cannot stack those vias
# without an M7 shape. V6 and V8 get a wider cut pitch, because the pdngen
# default breaks the spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ring macros
# The core straps on M5 and M6 run over the macros, and these grids drop vias
# from M5 onto the M4 supply pins of the macro.
define_pdn_grid -name ring_macros -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY R180 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ring_macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/2_2_power_grid.odb
