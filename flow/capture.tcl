# CAPTURE REGISTERS
# A 512x32 read leaves about 0.45 ns for the read-enable gates and the wire from DOUT to
# its capture register, so the placer may not pull the register toward its readers. Each
# register is packed into the rows just outside the halo, beside its DOUT pin, and held
# there through global placement. Its read-enable gates, and any buffer that the placer
# put between, are moved onto it afterwards for the legalizer to settle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

source flow/trace.tcl

# the row segment at height y nearest to x, and x moved inside it
proc row_place {x y width} {
  set best NULL
  set best_x $x
  set best_distance 1e12
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || [$box dx] < $width} {
      continue
    }
    set inside [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    if {abs($inside - $x) < $best_distance} {
      set best $row
      set best_x $inside
      set best_distance [expr {abs($inside - $x)}]
    }
  }
  return [list $best $best_x]
}

set captured 0
set capture_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # DOUT pins and the edge that they face
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set capture [capture_register $iterm 3]
    if {[llength $capture] == 0} {
      continue
    }
    set flop [lindex $capture 0]
    lappend capture_pins $iterm
    set pin [$iterm getBBox]
    lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $flop]
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [lindex $pins 0] pin_x pin_y
  if {$pin_y <= [$box yMin] + 1000} {
    set edge south
  } elseif {$pin_y >= [$box yMax] - 1000} {
    set edge north
  } elseif {$pin_x <= [$box xMin] + 1000} {
    set edge west
  } else {
    set edge east
  }

  # rows beside the edge: the end of what is already packed in each
  set filled {}
  if {$edge eq "north"} {
    set first_row [expr {[$core yMin] + $row_height * int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
  } elseif {$edge eq "south"} {
    set first_row [expr {[$core yMin] + $row_height * int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - $row_height}]
  }
  if {$edge in {north south}} {
    set pins [lsort -integer -index 0 $pins]
  } else {
    set pins [lsort -integer -index 1 $pins]
  }

  foreach item $pins {
    lassign $item pin_x pin_y flop
    set width [[$flop getMaster] getWidth]
    if {$edge in {north south}} {
      set step [expr {$edge eq "north" ? $row_height : -$row_height}]
      set want [expr {[$core xMin] + $site_width * int(round(double($pin_x - $width / 2 - [$core xMin]) / $site_width))}]
      set y $first_row
      while {[dict exists $filled $y] && [dict get $filled $y] > $want + 2 * $width} {
        incr y $step
      }
      set x [expr {[dict exists $filled $y] ? max($want, [dict get $filled $y]) : $want}]
    } else {
      set y [expr {[$core yMin] + $row_height * int(floor(double($pin_y - [$core yMin]) / $row_height))}]
      if {$edge eq "east"} {
        set start [expr {[$core xMin] + $site_width * int(ceil(double([$box xMax] + $halo - [$core xMin]) / $site_width))}]
        set x [expr {[dict exists $filled $y] ? [dict get $filled $y] : $start}]
      } else {
        set start [expr {[$core xMin] + $site_width * int(floor(double([$box xMin] - $halo - $width - [$core xMin]) / $site_width))}]
        set x [expr {[dict exists $filled $y] ? [dict get $filled $y] - $width : $start}]
      }
    }
    lassign [row_place $x $y $width] row x
    if {$row eq "NULL"} {
      error "capture: no row at [expr {$y / double($dbu)}] um for [$flop getName]"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    if {$edge eq "west"} {
      dict set filled $y $x
    } else {
      dict set filled $y [expr {$x + $width}]
    }
    incr captured
  }
}
puts "place: $captured capture registers held at their DOUT pins"
