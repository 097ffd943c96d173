# OpenROAD side of the hand-off view check, run by check_views.py

set task $::env(CHECK_VIEWS_TASK)
set out_file $::env(CHECK_VIEWS_OUT)
set_thread_count $::env(CHECK_VIEWS_THREADS)
set out [open $out_file.partial w]

# database facts
if {$task eq "database"} {
  read_db $::env(CHECK_VIEWS_ODB)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  puts $out [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "port $name [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "box %s %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }

  # skew schedule rows, as the SDC views must quote them
  source $::env(CHECK_VIEWS_FLOW_DIR)/skew_schedule.tcl
  foreach row $skew_schedule {
    lassign $row group sinks offset reason
    puts $out "schedule $group $offset $reason"
  }
}

# Port timing of the netlist on its SPEF at SS, in mode func, taken as
# write_timing_model takes it. The driving cells of the SDC are left out, so
# inputs switch with zero slew, and the model carries no derate and no clock
# uncertainty, which the chip applies itself.
if {$task eq "timing"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
  }
  read_verilog $::env(CHECK_VIEWS_NETLIST)
  link_design $::env(CHECK_VIEWS_DESIGN)
  read_spef $::env(CHECK_VIEWS_SPEF)

  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(CHECK_VIEWS_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  # Each port is timed alone against its clock edge at the clock pin, with no
  # budget outside, as the model states it.
  # Every output gets its load before the first timing update. A load set
  # after one leaves the reduced parasitics of the port net at the load of the
  # SDC, which read cfg_ack 4 ps early in run make-signoff-5.
  foreach {port clock} $::env(CHECK_VIEWS_OUTPUTS) {
    unset_output_delay [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load -pin_load $::env(CHECK_VIEWS_LOAD) [get_ports $port]
  }

  foreach {port clock} $::env(CHECK_VIEWS_INPUTS) {
    set period [get_property [get_clocks $clock] period]
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
    if {[llength $paths] == 0} {
      puts $out "setup $port $clock none"
      continue
    }
    puts $out [format "setup %s %s %.4f" $port $clock [expr {$period - [get_property [lindex $paths 0] slack]}]]
  }

  foreach {port clock} $::env(CHECK_VIEWS_OUTPUTS) {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
    if {[llength $paths] == 0} {
      puts $out "output $port $clock none"
      continue
    }
    puts $out [format "output %s %s %.4f" $port $clock [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]]
  }
}

close $out
file rename -force $out_file.partial $out_file
