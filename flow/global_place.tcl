# Global placement, timing driven

set stage_input $::env(SRA_BUILD_DIR)/2_3_scan.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

# Synthesis buffers are removed because timing-driven placement buffers
# afresh, and every switching port then gets a buffer.
remove_buffers
buffer_ports -inputs

# Output ports get BUFx4f. The timing model of the views reads each output
# from its driver's delay table, and the wire and pin inside the block (about
# 1.5 fF) cost a BUFx2 about 2.5 ps a fF. On the global-route database of run
# make-signoff-7 that put the SS Liberty 5.0 ps below the netlist on
# canc_valid, and 3.2 ps with BUFx4f.
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# The target density leaves a fifth of the free area above the lowest density
# the placer accepts, as the density addon of the flow does.
set lowest [gpl::get_global_placement_uniform_density]
set density [expr {$lowest + (1.0 - $lowest) * $density_addon + 0.01}]
puts [format "global placement: density %.3f over a lowest of %.3f" $density $lowest]

global_placement -timing_driven -routability_driven -density $density

# output buffers at their pins
# The timing model of the views leaves out the delay of the outside load
# through the wire between an output buffer and its pin, which put the
# Liberty 10.6 ps low on cfg_ack, 16.6 um from its pin. The buffers are moved
# to their pins, and detailed placement legalizes them there.
set core [$block getCoreArea]
set moved 0
foreach entry [output_buffers $block] {
  lassign $entry buffer bterm
  set master [$buffer getMaster]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "global placement: $moved output buffers moved to their pins"

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build_dir/3_1_place_gp.odb
