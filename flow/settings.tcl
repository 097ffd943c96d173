# Floorplan and flow settings of sra_aligner, lengths in um

# outline
set target_utilization 0.54
set target_aspect 1.28
set max_aspect 1.3
set core_margin 2.16
set outline_grid 2.16
set width_grid 0.432

# ring macros
set macro_master fakeram_256x64
set channel_width 10.0
set pair_gap 4.0
set macro_halo 2.0
set mouth_depth 5.0

# pins, as fractions of the edge measured from its south or west end
set west_lowest {0.04 0.12}
set west_middle {0.35 0.65}
set west_upper {0.70 0.96}
set east_middle {0.40 0.60}
set south_west_end {0.02 0.25}
set pin_layer_side M4
set pin_layer_bottom M5

# layers
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9

# cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_flop SDFHx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set tie_separation 0

# placement
set density_addon 0.20
