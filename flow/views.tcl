# Hand-off views of the routed sra_aligner at one corner

set flow_dir $::env(SRA_FLOW_DIR)
set views_dir $::env(SRA_VIEWS_DIR)
set corner $::env(SRA_VIEWS_CORNER)
set mode func
if {[info exists ::env(SRA_VIEWS_MODE)]} {
  set mode $::env(SRA_VIEWS_MODE)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings.tcl
set_thread_count $::env(SRA_THREADS)
source $platform_dir/liberty_suppressions.tcl
file mkdir $views_dir

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc check {condition message {detail ""}} {
  if {![uplevel 1 [list expr $condition]]} {
    error "views: check failed, $message $detail"
  }
  puts "views: $message"
}

# Constraints with the skew schedule as comments. The schedule is realized by
# the clock tree and the SDC propagates the clocks, so the offsets must not go
# in again as clock latencies.
proc write_constraints {sdc_file} {
  write_sdc -no_timestamp $sdc_file
  set stream [open $sdc_file a]
  puts $stream "\n# Skew schedule of core_clk, realized by the clock tree of the block"
  puts $stream "# Offsets are in ps from the mean register arrival. The clocks are propagated,"
  puts $stream "# so the offsets must not be applied again as clock latencies."
  foreach row $::skew_schedule {
    lassign $row group sinks offset reason
    lassign $sinks kind pattern pin_name
    set pins [skew_schedule_pins $sinks]
    puts $stream "#"
    puts $stream "# $group: $offset ps at pin $pin_name of $kind $pattern ([llength $pins] pins)"
    puts $stream "#   $reason"
  }
  close $stream
}

# libraries of this corner only
# With SS and FF loaded together, write_timing_model gives the FF model nearly
# the SS clock-to-output, which would hide hold problems at the top level. Each
# corner runs in a separate session.
switch $corner {
  ss { set tag SS }
  tt { set tag TT }
  ff { set tag FF }
  default { error "views: corner $corner is none of ss, tt, ff" }
}
if {$mode ni {func shift} || ($mode eq "shift" && $corner ne "ss")} {
  error "views: mode $mode at corner $corner, expected func at any corner or shift at ss"
}
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(SRA_VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# parasitics
# Before detailed routing the views can be tried on estimated parasitics, with
# SRA_VIEWS_PARASITICS set to placement or global_routing. Extraction of an
# unrouted database writes no SPEF, and the session stops at read_spef.
set parasitics $::env(SRA_VIEWS_PARASITICS)
set spef_file $views_dir/${design}_$corner.spef

# Mode shift has a separate session, on the SPEF of the SS session, because
# constraints once read cannot be taken back for a second mode.
if {$mode eq "shift"} {
  if {$parasitics eq "extract"} {
    read_spef $spef_file
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -$parasitics
  }
  set ::clock_tree_built 1
  read_sdc $flow_dir/shift.sdc
  write_constraints $views_dir/${design}_shift.sdc
  check {[file size $views_dir/${design}_shift.sdc] > 0} "SDC shift written"
  exit
}

file delete $spef_file
if {$parasitics eq "extract"} {
  # The extraction writes a total-capacitance file into the working directory.
  set work_dir [pwd]
  cd $views_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  file delete $design.totCap
  cd $work_dir
  read_spef $spef_file
} elseif {$parasitics in {placement global_routing}} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -$parasitics -spef_file $spef_file
} else {
  error "views: parasitics $parasitics is none of extract, placement, global_routing"
}

# SPEF net count
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set spef_nets 0
set stream [open $spef_file]
while {[gets $stream line] >= 0} {
  if {[string match {[*]D_NET *} $line]} {
    incr spef_nets
  }
}
close $stream
if {$parasitics eq "extract"} {
  check {$spef_nets > 0 && $spef_nets >= $routed_nets} "SPEF $corner has $spef_nets nets, $routed_nets nets routed"
} else {
  check {$spef_nets > 0} "SPEF $corner has $spef_nets nets, estimated from $parasitics"
}

# constraints of mode func
# The port drivers and loads are held back until the timing model is written
# and set again afterwards for the hand-off SDC. write_timing_model adds the
# delay of the core_clk driver to every arc, and it sweeps the output load on
# top of the 10 fF of the SDC, which put 25 ps into every clock-to-output.
set ::clock_tree_built 1
set port_settings {}
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} "lappend ::port_settings \[list $command \$args\]"
}
read_sdc $flow_dir/func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set held [lsort -unique [lmap setting $port_settings {lindex $setting 0}]]
check {$held eq {set_driving_cell set_load}} "[llength $port_settings] port drivers and loads held back"

# timing model
set liberty_file $views_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $liberty_file

# The model states the summed area of the cells, without the closing
# semicolon. It is replaced by the area of the die, which the block occupies.
set die [$block getDieArea]
set die_area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
set liberty_text [read_text $liberty_file]
set replaced [regsub {\n(\s+)area : [0-9.]+ *;?\n} $liberty_text "\n\\1area : $die_area ;\n" liberty_text]
check {$replaced == 1} "Liberty $corner area set to the die, $die_area um2"

# The model lists the supply ports as plain inputs. They are made pg_pin
# groups with their voltages, as in the cell libraries, so that tools at the
# chip level do not take them for signals.
check {[regexp {\n\s+nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty_text -> voltage]} "Liberty $corner nominal voltage read"
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set supply [list primary_power $voltage] }
    GROUND { set supply [list primary_ground 0.0] }
    default { continue }
  }
  lassign $supply pg_type supply_voltage
  append voltage_maps "  voltage_map ($name, $supply_voltage);\n"
  set pattern [string map [list NAME $name] {\n(\s+)pin\("NAME"\) \{\n[^\}]*\}}]
  set replaced [regsub $pattern $liberty_text \
    "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}" liberty_text]
  check {$replaced == 1} "Liberty $corner supply $name as $pg_type"
}
set replaced [regsub {\n(\s+nom_voltage\s*:[^\n]*\n)} $liberty_text "\n\\1$voltage_maps" liberty_text]
check {$replaced == 1} "Liberty $corner voltage maps added"
set stream [open $liberty_file w]
puts -nonewline $stream $liberty_text
close $stream

# every signal port in the model
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string first "pin (\"$name\")" $liberty_text] < 0 && [string first "pin(\"$name\")" $liberty_text] < 0} {
    lappend missing $name
  }
}
check {[llength $missing] == 0} "Liberty $corner has every signal port" \
  "(missing $missing)"
set core_arcs [regexp -all {related_pin\s*:\s*"core_clk"} $liberty_text]
check {$core_arcs > 0} "Liberty $corner has $core_arcs timing arcs from core_clk"
unset liberty_text

foreach setting $port_settings {
  lassign $setting command arguments
  $command {*}$arguments
}

if {$corner ne "ss"} {
  exit
}

# constraints
write_constraints $views_dir/${design}_func.sdc

# supply pins above the signal layers
# The database has pins on the top supply layer only. The stripes of the
# layers between it and the top signal layer become pins as well, in this
# session only, so that the chip can strap to either.
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set strap_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [[$box getTechLayer] getName]
    }
  }
  set bpin ""
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level <= $top_signal_level || $level > $top_supply_level || [$layer getName] in $pinned} {
        continue
      }
      if {$bpin eq ""} {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict lappend strap_layers [$bterm getName] [$layer getName]
    }
  }
}
dict for {name layers} $strap_layers {
  puts "views: $name stripes as pins on [lsort -unique $layers]"
}

# abstract
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The writer obstructs every occupied layer, the supply layers above the
# signal layers included, and stops short of the die on the north side. The
# block is obstructed instead on every routing layer up to the top signal
# layer, over the whole die, and the supply layers are left to the pins.
set obstruction_text "  OBS\n"
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level} {
    append obstruction_text "    LAYER [$layer getName] ;\n"
    append obstruction_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {[$die xMin] / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    lappend obstruction_layers [$layer getName]
  }
}
append obstruction_text "  END\n"
set lef_text [read_text $lef_file]
set replaced [regsub {\n  OBS\n.*?\n  END\n} $lef_text "\n$obstruction_text" lef_text]
check {$replaced == 1} "LEF obstructions replaced by the die on M1 to $max_routing_layer"
set stream [open $lef_file w]
puts -nonewline $stream $lef_text
close $stream
unset lef_text

# LEF read-back
set lef_layers {}
set lef_uses {}
set obstructions {}
set pin ""
set in_obstruction 0
foreach line [split [read_text $lef_file] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set lef_layers $pin {}
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^  OBS$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^  END$} $line]} {
    set in_obstruction 0
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$pin ne ""} {
      dict lappend lef_layers $pin $layer
    }
  } elseif {$in_obstruction && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
  } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    dict set lef_uses $pin $use
  }
}

set mismatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![dict exists $lef_layers $name] || [lsort -unique [dict get $lef_layers $name]] ne [lsort -unique $layers]} {
    lappend mismatched $name
  }
}
check {[llength $mismatched] == 0} \
  "LEF has all [llength [$block getBTerms]] ports on their placed layers" "(wrong $mismatched)"
check {[dict exists $lef_uses VDD] && [dict get $lef_uses VDD] eq "POWER"
  && [dict exists $lef_uses VSS] && [dict get $lef_uses VSS] eq "GROUND"} "LEF has supply pins VDD and VSS"

# Every macro must lie inside an obstruction on each layer that it obstructs.
set uncovered {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set bounds [$inst getBBox]
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach layer [lsort -unique $layers] {
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        if {round($x1 * $dbu) <= [$bounds xMin] && round($y1 * $dbu) <= [$bounds yMin]
          && round($x2 * $dbu) >= [$bounds xMax] && round($y2 * $dbu) >= [$bounds yMax]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend uncovered "[$inst getName]/$layer"
    }
  }
}
check {$macros > 0 && [llength $uncovered] == 0} \
  "LEF obstructions on [dict size $obstructions] layers cover the $macros macros" "(uncovered $uncovered)"
check {[lsort [dict keys $obstructions]] eq [lsort $obstruction_layers]} \
  "LEF obstructs $obstruction_layers only" "(has [dict keys $obstructions])"

# netlists
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v

# pin order
# One row per pin shape, so the supply stripes on M9 are all listed.
set pin_rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [$box yMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [$box xMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [$box xMin]
      } else {
        set edge area
        set position [$box xMin]
      }
      lappend pin_rows [list [lsearch {west north east south area} $edge] $position $edge [$bterm getName] \
        [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    }
  }
}

set stream [open $views_dir/${design}_pins.csv w]
puts $stream "edge,order,port,direction,layer,x_um,y_um,width_um,height_um"
set order 0
set previous_edge ""
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $pin_rows]] {
  lassign $row rank position edge name direction layer x y width height
  if {$edge ne $previous_edge} {
    set order 0
    set previous_edge $edge
  }
  incr order
  puts $stream [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $order $name $direction $layer $x $y $width $height]
}
close $stream
