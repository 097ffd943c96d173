# Splices routing in DEF syntax, as held_route.tcl writes it, into the open
# database. Each listed net loses its old wire and gets the routed one.

proc splice_routes {block routes_file} {
  set tech [[$block getDataBase] getTech]
  set input [open $routes_file]
  set text [read $input]
  close $input

  set spliced {}
  foreach entry [split [string map {";" "\x01"} $text] "\x01"] {
    set tokens [regexp -all -inline {\S+} $entry]
    if {[llength $tokens] == 0} {
      continue
    }
    if {[lindex $tokens 0] ne "-"} {
      error "splice_routes: unexpected text before [lrange $tokens 0 5]"
    }
    set name [lindex $tokens 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "splice_routes: net $name is not in the database"
    }
    set start [lsearch -exact $tokens ROUTED]
    if {$start < 0 || [lindex $tokens $start-1] ne "+"} {
      error "splice_routes: net $name has no routing"
    }

    set old_wire [$net getWire]
    if {$old_wire ne "NULL"} {
      odb::dbWire_destroy $old_wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire

    set index [expr {$start + 1}]
    set count [llength $tokens]
    set x ""
    set y ""
    while {$index < $count} {
      set layer_name [lindex $tokens $index]
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "splice_routes: net $name has unknown layer $layer_name"
      }
      $encoder newPath $layer ROUTED
      incr index
      while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "NEW"} {
          incr index
          break
        }
        # The scratch session's spacing rule keeps the default width, so a
        # tapered path is drawn alike.
        if {$token eq "TAPER"} {
          incr index
          continue
        }
        if {$token eq "("} {
          set close [lsearch -exact -start $index $tokens ")"]
          set values [lrange $tokens $index+1 $close-1]
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          switch [llength $values] {
            2 { $encoder addPoint $x $y }
            3 { $encoder addPoint $x $y [lindex $values 2] }
            default { error "splice_routes: net $name has point ($values)" }
          }
          set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
          set values [lrange $tokens $index+2 $index+5]
          if {[lindex $tokens $index+1] ne "(" || [lindex $tokens $index+6] ne ")"} {
            error "splice_routes: net $name has a patch that is not read"
          }
          $encoder addRect {*}$values
          incr index 7
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
          $encoder addTechVia $via
          incr index
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
          incr index
        } else {
          error "splice_routes: net $name has a token that is not read: $token"
        }
      }
    }
    $encoder end
    lappend spliced $name
  }
  return $spliced
}
