# Session setup shared by the stages

set flow_dir $::env(SRA_FLOW_DIR)
set build_dir $::env(SRA_BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/settings.tcl
set_thread_count $::env(SRA_THREADS)
source $platform_dir/liberty_suppressions.tcl

# Some RVT xp cells differ in arcs between the FF and SS views, and the single
# view of the macro is read for both corners. Neither matters here.
suppress_message STA 1111
suppress_message STA 1140

# SS for setup, FF for hold
# The clock report adds TT, where the clock slew limit of 60 ps is set.
if {![info exists session_corners]} {
  set session_corners {ss ff}
}
define_corners {*}$session_corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $session_corners {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT RVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_db $stage_input
read_sdc $flow_dir/sra_aligner.sdc
source $platform_dir/setRC.tcl

# M8 and M9 carry no signals but need a resistance for the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_dont_use $::env(SRA_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# buffers that drive output ports, with their ports
proc output_buffers {block} {
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [list [$driver getInst] $bterm]
    }
  }
  return $buffers
}
