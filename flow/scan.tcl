# Scan flop replacement, with SE on scan_en

set stage_input $::env(SRA_BUILD_DIR)/2_2_power_grid.odb
source $::env(SRA_FLOW_DIR)/open_design.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master [$db findMaster $scan_flop]

# Each flop is rebuilt under the same name, because scan_replace of the
# platform fails on ASAP7 and odb cannot swap masters with different pins.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    error "scan: $master of [$inst getName] has no scan flop in this flow"
  }
}

foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, SI is tied to the QN of the
  # same flop. A tie cell for each of the 15,000 flops would add a fifth to the
  # cell count, and the loop loads QN and times a shift hold path much as the
  # stitched chain will.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block scan_loop_[$flop getId]]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
}
puts "scan: [llength $flops] flops replaced by $scan_flop"

# clock gates
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr rewired
  }
}
puts "scan: $gates clock gates, $rewired of them moved onto scan_en"

global_connect

# one tie cell for each load
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_low/L] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_high/H] 0]

report_design_area
write_db $build_dir/2_3_scan.odb
