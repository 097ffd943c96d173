# Power grid: rails on M1 and M2, straps on M5 to M7, grid on M8 and M9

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

# M9 is thin, so the drop near a bump is mostly in the strap that it lands on.
# At a 10.8 um pitch every bump pad of 16 um covers at least one strap of its
# rail wherever the block sits under the bump grid.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen can't stack vias from M6 to M8 without an M7 shape, so sparse M7
# straps join them. Its default cut pitches on V6 and V8 break the spacing
# rules of the deck, so both get a wider one.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ring macros
# The core straps on M5 and M6 run over the macros, and these grids drop vias
# from M5 onto the macro's M4 supply pins.
define_pdn_grid -name ring_macros -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ring_macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/2_2_power_grid.odb
