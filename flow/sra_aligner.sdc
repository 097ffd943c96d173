# sra_aligner constraints, in ps and fF

# The sign-off modes set sdc_mode to func or shift before they source this file.
# Without it the file describes the flow mode, with scan_en left free so that
# placement and repair see the shift paths through the clock gates.
set mode flow
if {[info exists sdc_mode]} {
  set mode $sdc_mode
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ORFS reads a copy of this file from its results directory, which has no
# skew_schedule.tcl beside it. The schedule is then read from SRA_FLOW_DIR.
set constraint_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraint_dir skew_schedule.tcl]]} {
  set constraint_dir $::env(SRA_FLOW_DIR)
}
source /opt/signoff/sdc.tcl
source [file join $constraint_dir skew_schedule.tcl]

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set ref_period 10000
  set cfg_period 10000
} else {
  set core_period 1000
  set ref_period 4000
  set cfg_period 8000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

foreach clock {core_clk ref_clk cfg_clk} period [list $core_period $ref_period $cfg_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$mode eq "func"} {
  # The tester holds scan_en low, so shift paths are not timed.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # held high for the whole shift
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ring macro has only a typical view, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ideal skew offsets until the tree realizes them
if {!$tree_built} {
  foreach row $skew_schedule {
    lassign $row group sinks offset reason
    set_clock_latency $offset [skew_schedule_pins $sinks]
  }
}

# Functional port budgets. In shift mode the tester drives and strobes every
# port at 30% of the 10 ns period, like the scan ports.
if {$mode eq "shift"} {
  set res_budget 3000
  set canc_budget 3000
  set ref_budget 3000
  set cfg_in_budget 3000
  set cfg_out_budget 3000
  set input_floor 0
} else {
  set res_budget 450
  set canc_budget 400
  set ref_budget 1600
  set cfg_in_budget 4000
  set cfg_out_budget 4000
  set input_floor 1
}

# residual and cancellation ports on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $res_budget [get_ports {res_data[*] res_index[*] res_valid}]
set_input_delay {*}$core_outside -min [expr {$input_floor * $res_budget}] [get_ports {res_data[*] res_index[*] res_valid}]
set_output_delay {*}$core_outside -max $canc_budget [get_ports {canc_data[*] canc_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {canc_data[*] canc_valid}]

# reference bus on ref_clk
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max $ref_budget [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$ref_outside -min [expr {$input_floor * $ref_budget}] [get_ports {ref_data[*] ref_valid}]

# register port on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max $cfg_in_budget [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min [expr {$input_floor * $cfg_in_budget}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max $cfg_out_budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports, 30% of the period of the chain clock
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

foreach chain {0 1 2 3 4 5 6 7} {
  set clock [lindex {core_clk core_clk core_clk core_clk core_clk core_clk ref_clk cfg_clk} $chain]
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings between clocks
# The clocks are asynchronous, so no crossing has a hold relation. Each bound
# starts at the registers that its reason names, so a path added later
# between two clocks is timed in full until a reason is written for it. No
# register in ref_clk takes data from core_clk or cfg_clk, and none in
# cfg_clk from ref_clk.

# ref_clk to core_clk, FIFO write pointer through cdc_sync and words qualified by it
set ref_fifo_sources [get_cells {u_ref_fifo.write_gray* u_ref_fifo.g_entry*stored*}]
set_max_delay 1000 -ignore_clock_latency -from $ref_fifo_sources -to [get_clocks core_clk]
set_false_path -hold -from $ref_fifo_sources -to [get_clocks core_clk]

# cfg_clk to core_clk, request level through cdc_sync, address, write flag and data held while it is high
set request_sources [get_cells {u_cfg_port.request_level* u_cfg_port.request_addr* u_cfg_port.request_we* u_cfg_port.request_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $request_sources -to [get_clocks core_clk]
set_false_path -hold -from $request_sources -to [get_clocks core_clk]

# core_clk to cfg_clk, acknowledge level through cdc_sync, read data held while it is high
set ack_sources [get_cells {u_cfg_regs.ack_level* u_cfg_regs.ack_rdata*}]
set_max_delay 1000 -ignore_clock_latency -from $ack_sources -to [get_clocks cfg_clk]
set_false_path -hold -from $ack_sources -to [get_clocks cfg_clk]

# scan_en into the ref_clk and cfg_clk scan chains
# Both sign-off modes hold scan_en. The flow mode leaves it free and refers it
# to core_clk, so its paths into the scan enables of the other two domains
# cross clocks with no phase relation and are bounded like the crossings.
if {$mode eq "flow"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {ref_clk cfg_clk}]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {ref_clk cfg_clk}]
}

# reset pins

# Each reset pin is referred to the clock of its domain only so that its paths
# are constrained. The bound below takes the place of the input delay.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ref_outside 0 [get_ports ref_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

set reset_pins [get_ports {core_rst_n ref_rst_n cfg_rst_n}]
# Reset pins are asynchronous and enter reset_sync in every domain they reach,
# so they have no hold relation to any clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
