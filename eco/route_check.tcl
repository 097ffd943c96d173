# Router check of a box of the ECO database, or of the start with the same box

read_db $::env(ECO_CHECK_ODB)
set_thread_count $::env(SRA_THREADS)
set block [ord::get_db_block]

# The routing guides of the whole block are not needed for the check, and
# with them the check took 33 GB.
foreach net [$block getNets] {
  $net clearGuides
}

if {[info exists ::env(ECO_CHECK_BOX_IN)]} {
  set box_file [open $::env(ECO_CHECK_BOX_IN)]
  set box [string trim [read $box_file]]
  close $box_file
} else {
  # the routed nets' extent, and a margin of 2 um
  set list_file [open $::env(ECO_NETS)]
  set names [split [string trim [read $list_file]] \n]
  close $list_file
  set margin 2000
  set x0 1000000000
  set y0 1000000000
  set x1 -1
  set y1 -1
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x0 [expr {min($x0, [$shape xMin] - $margin)}]
        set y0 [expr {min($y0, [$shape yMin] - $margin)}]
        set x1 [expr {max($x1, [$shape xMax] + $margin)}]
        set y1 [expr {max($y1, [$shape yMax] + $margin)}]
      }
    }
  }
  set box [list $x0 $y0 $x1 $y1]
  set box_file [open $::env(ECO_CHECK_BOX_OUT) w]
  puts $box_file $box
  close $box_file
}
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT)
puts "route_check: [file tail $::env(ECO_CHECK_ODB)] checked in ($box)"
