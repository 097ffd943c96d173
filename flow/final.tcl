# Filler cells, then the final database and DEF

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/5_3_eco.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

# Filler goes in after the threshold swaps of the ECO and must match the
# threshold implant, so every VT in use gets its filler. Decap cells are left
# out because their M1 shapes can break spacing to routed wires.
set filler_cells {}
foreach vt {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# A Verilog netlist cannot give a cell and a wire one name, so a net that
# shares its name with a cell takes a suffix.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set spef_file $build_dir/6_final.spef
source $flow_dir/extract.tcl
