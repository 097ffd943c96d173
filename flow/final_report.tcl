# Figures of the routed design in one mode, on extracted parasitics

set ::clock_tree_built 1
set stage_input $::env(SRA_BUILD_DIR)/6_final.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set report_dir $build_dir/reports
file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]

set mode $::env(SRA_REPORT_MODE)
read_sdc $flow_dir/$mode.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# cells and area, without taps and filler
set cells 0
set slvt 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# summary
set summary [open $build_dir/final_summary_$mode.txt w]
puts $summary "sra_aligner after routing, mode $mode, extracted parasitics"
puts $summary [format "die, um                      %.2f x %.2f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core, um                     %.2f x %.2f" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}]]
puts $summary [format "placed cells                 %d (taps and filler not counted)" $cells]
puts $summary [format "standard-cell area, um2      %.1f" $cell_area]
puts $summary [format "utilization, percent         %.1f (cells and macros over the core)" $utilization]
puts $summary [format "SLVT cells, percent          %.2f" [expr {100.0 * $slvt / $cells}]]

# timing
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/final_${mode}_ss_setup_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 2 -fields {slew capacitance fanout} \
  > $report_dir/final_${mode}_ss_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/final_${mode}_ff_hold_end.rpt
report_checks -path_delay min -scenes ff -group_path_count 2 > $report_dir/final_${mode}_ff_hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end > $report_dir/final_${mode}_ss_hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_${mode}_electrical.rpt

foreach scene {ss ff} {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts $summary [format "%-5s %s %-5s worst slack %8.1f ps, TNS %10.1f ps" $mode $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}
close $summary

puts [exec cat $build_dir/final_summary_$mode.txt]
