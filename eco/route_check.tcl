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
# The check of the whole box took 28 GB, so it runs in four overlapping
# tiles, which took 9 GB. A marker in an overlap is listed twice.
lassign $box x0 y0 x1 y1
set overlap 1000
set report [open $::env(ECO_CHECK_REPORT) w]
foreach {column row} {0 0 1 0 0 1 1 1} {
  set tile [list [expr {$x0 + $column * ($x1 - $x0) / 2 - $overlap}] [expr {$y0 + $row * ($y1 - $y0) / 2 - $overlap}] \
    [expr {$x0 + ($column + 1) * ($x1 - $x0) / 2 + $overlap}] [expr {$y0 + ($row + 1) * ($y1 - $y0) / 2 + $overlap}]]
  set tile_report $::env(ECO_CHECK_REPORT).$column$row
  drt::check_drc -box $tile -output_file $tile_report
  set input [open $tile_report]
  puts -nonewline $report [read $input]
  close $input
  file delete $tile_report
}
close $report
puts "route_check: [file tail $::env(ECO_CHECK_ODB)] checked in ($box)"
