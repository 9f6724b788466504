set database $::env(CHECK_DB)
set output $::env(PIN_TABLE)

if {![file exists $database]} {
  error "pins: no database $database"
}
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# SIGNAL PINS
# The streams belong on the north edge and everything else on the west edge.
set failures {}
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend failures "$name has no shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  if {[llength $boxes] > 1} {
    lappend failures "$name has [llength $boxes] shapes"
    continue
  }

  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
    set width [$box getDX]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
    set width [$box getDY]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
    set width [$box getDX]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
    set width [$box getDY]
  } else {
    lappend failures "$name at ([um $x], [um $y]) touches no edge of the die"
    continue
  }
  set expected [expr {[regexp {^(mf|cm|res)_} $name] ? "north" : "west"}]
  if {$edge ne $expected} {
    lappend failures "$name is on the $edge edge at ([um $x], [um $y]), not on the $expected edge"
  }

  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lappend rows [list $edge $position $name $direction $layer [um $x] [um $y] [um $width]]
}
if {[llength $rows] == 0} {
  lappend failures "$database has no signal pin"
}

# SUPPLY PINS
# Every supply strap is vertical. Full straps run from the south edge to the north edge,
# and short ones stand in the channels between the south macros.
set straps {}
set short_straps {}
foreach net [lsort [dict keys $supplies]] {
  set boxes [dict get $supplies $net]
  set full {}
  set widths {}
  foreach box $boxes {
    if {[$box getDY] <= [$box getDX]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    lappend widths [$box getDX]
    if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend full $x
    } else {
      lappend short_straps [list $net $layer [um $x] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set full [lsort -integer -unique $full]
  if {[llength $full] < 2} {
    lappend failures "$net has [llength $full] full straps"
    continue
  }
  set pitch [expr {[lindex $full 1] - [lindex $full 0]}]
  foreach left [lrange $full 0 end-1] right [lrange $full 1 end] {
    if {$right - $left != $pitch} {
      lappend failures "$net straps at [um $left] and [um $right] break the pitch of [um $pitch]"
    }
  }
  set widths [lsort -integer -unique $widths]
  if {[llength $widths] > 1} {
    lappend failures "$net straps have [llength $widths] widths"
  }
  lappend straps [list $net $layer [um [lindex $widths 0]] [llength $full] [um [lindex $full 0]] [um [lindex $full end]] [um $pitch]]
}
if {[llength $straps] != 2} {
  lappend failures "$database has [llength $straps] supply nets with straps, not VDD and VSS"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "pins: FAIL $failure"
  }
  puts "pins: $database fails, $output not written"
  exit 1
}

# TABLE
# North pins run west to east and west pins south to north.
set rows [lsort -integer -index 1 $rows]
set ordered {}
set counts {}
foreach edge {north west south east} {
  foreach row $rows {
    if {[lindex $row 0] eq $edge} {
      lappend ordered $row
      dict incr counts $edge
    }
  }
}
set summary [join [lmap {edge count} $counts {format "%d %s" $count $edge}] ", "]

proc rule {widths} {
  set line {}
  foreach width $widths {
    lappend line [string repeat = $width]
  }
  return [join $line "  "]
}

proc line {widths values} {
  set line {}
  foreach width $widths value $values {
    lappend line [format "%-${width}s" $value]
  }
  return [string trimright [join $line "  "]]
}

set file [open $output w]
puts $file "Olivine-CSD pin table"
puts $file "====================="
puts $file ""
puts $file "This file is written by ``scripts/pin_table.tcl`` (``make pin-table``) from"
puts $file "``$database``. Do not edit it by hand."
puts $file ""
puts $file "Coordinates are in um in the block's own coordinates, with the origin at the"
puts $file "south-west corner of the [um [$die dx]] x [um [$die dy]] um die. The center is that of"
puts $file "the pin shape, which reaches the die edge, and the width is measured along the edge."
puts $file ""
puts $file "Signal pins"
puts $file "-----------"
puts $file ""
puts $file "[llength $ordered] pins: $summary."
puts $file ""
set widths {16 9 5 6 9 9 5}
puts $file [rule $widths]
puts $file [line $widths {pin direction edge layer "x (um)" "y (um)" width}]
puts $file [rule $widths]
foreach row $ordered {
  lassign $row edge position name direction layer x y width
  puts $file [line $widths [list "``$name``" $direction $edge $layer $x $y $width]]
}
puts $file [rule $widths]
puts $file ""
puts $file "Supply pins"
puts $file "-----------"
puts $file ""
set widths {5 9 5 11 9 9 5}
puts $file [rule $widths]
puts $file [line $widths {net layer width "full straps" "first x" "last x" pitch}]
puts $file [rule $widths]
foreach strap $straps {
  puts $file [line $widths $strap]
}
puts $file [rule $widths]
if {[llength $short_straps] > 0} {
  puts $file ""
  puts $file "Short straps, of the same width:"
  puts $file ""
  set widths {5 9 9 9 9}
  puts $file [rule $widths]
  puts $file [line $widths {net layer x "y from" "y to"}]
  puts $file [rule $widths]
  foreach strap [lsort -real -index 2 $short_straps] {
    puts $file [line $widths $strap]
  }
  puts $file [rule $widths]
}
close $file

puts "pins: [llength $ordered] signal pins ($summary), [llength $straps] supply nets, written to $output"
