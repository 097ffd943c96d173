# Figures of the placed design in mode func

set stage_input $::env(SRA_BUILD_DIR)/3_3_place_dp.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl
read_sdc $flow_dir/func.sdc
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set dbu [$block getDbUnitsPerMicron]

# cells and area
set cells 0
set ties 0
set taps 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match TIE* $name]} {
      incr ties
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# timing
proc slack_ns {scene side} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  return [format %.3f [expr {[sta::time_sta_ui $slack] / 1000.0}]]
}
proc tns_ns {scene side} {
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  return [format %.3f [expr {[sta::time_sta_ui $tns] / 1000.0}]]
}

report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/func_ss_setup_end.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew capacitance fanout} \
  > $report_dir/func_ss_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $report_dir/func_ff_hold_end.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -format end > $report_dir/func_ss_hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/func_electrical.rpt

# synthesis figures
set synth_cells ""
set synth_area ""
set stat [open $::env(SRA_SYNTH_STAT)]
foreach line [split [read $stat] \n] {
  if {[regexp {^\s+(\d+)\s+[0-9.eE+]+\s+cells$} $line -> count]} {
    set synth_cells $count
  }
  regexp {Chip area for module '\\sra_aligner': ([0-9.]+)} $line -> synth_area
}
close $stat

# summary
set summary [open $build_dir/report_summary.txt w]
puts $summary "sra_aligner after detailed placement, mode func"
puts $summary [format "synthesized cells            %s" $synth_cells]
puts $summary [format "synthesized area, um2        %s" $synth_area]
puts $summary [format "placed cells                 %d (%d ties, %d taps and endcaps not counted)" $cells $ties $taps]
puts $summary [format "standard-cell area, um2      %.1f" $cell_area]
puts $summary [format "macro area, um2              %.1f" $macro_area]
puts $summary [format "core area, um2               %.1f" $core_area]
puts $summary [format "utilization, percent         %.1f" $utilization]
puts $summary [format "SLVT cells, percent          %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "worst setup slack SS, ns     %s" [slack_ns ss max]]
puts $summary [format "setup TNS SS, ns             %s" [tns_ns ss max]]
puts $summary [format "worst hold slack FF, ns      %s" [slack_ns ff min]]
puts $summary [format "hold TNS FF, ns              %s" [tns_ns ff min]]
puts $summary [format "worst hold slack SS, ns      %s" [slack_ns ss min]]
puts $summary "clocks ideal, parasitics estimated from placement"
close $summary

puts [exec cat $build_dir/report_summary.txt]
