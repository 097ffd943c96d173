# Drivers of the skew schedule at their RVT twins
#
# The threshold ECO trims each driver of the skew schedule by threshold on the
# routed parasitics. In runs make-signoff-9 and make-signoff-10 it chose RVT,
# the latest twin, for every one of them, which moved the macro clocks by
# 20 to 29 ps. The hold buffers are planned with the drivers there.
proc schedule_drivers_to_rvt {} {
  global skew_schedule
  set block [ord::get_db_block]
  set drivers {}
  foreach row $skew_schedule {
    foreach pin [skew_schedule_pins [lindex $row 1]] {
      set driver [skew_schedule_driver $pin]
      dict set drivers [$driver getName] $driver
    }
  }
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_R]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      error "schedule drivers: $name [$master getName] has no RVT twin"
    }
    $inst swapMaster $twin
  }
  return [dict keys $drivers]
}
