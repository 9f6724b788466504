# MACRO PIN DIODES
# The SRAM LEFs give check_antennas only each pin's own stub, so the wire and gates inside
# a macro are not counted, and three nets into the macros were over the ratio in release
# 1.2's GDS. Every macro input, and every gate that a macro output drives, therefore gets a
# diode of its own beside the pin before global routing, so that the shortest wire joins it.
# Only letters, digits and underscores, since SPEF and Verilog escape the rest differently.
proc diode_name {iterm} {
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  return [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]_diode
}

proc signal_pin {iterm direction} {
  set mterm [$iterm getMTerm]
  return [expr {[$iterm getNet] ne "NULL" && [$mterm getIoType] eq $direction
                && [$mterm getSigType] ni {POWER GROUND}}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the first row or site outside the halo, straight out from a pin on the macro's edge
proc outside_pin {macro iterm width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$macro getBBox]
  lassign [pin_center $iterm] x y
  set to_edge [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
  set row_y [expr {[$core yMin] + $row_height * int(floor(double($y - [$core yMin]) / $row_height))}]
  set site_x [expr {[$core xMin] + $site_width * int(round(double($x - $width / 2 - [$core xMin]) / $site_width))}]
  switch $edge {
    south {
      set y [expr {[$core yMin] + $row_height * int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_height)) - $row_height}]
      return [list $site_x $y]
    }
    north {
      set y [expr {[$core yMin] + $row_height * int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
      return [list $site_x $y]
    }
    west {
      set x [expr {[$core xMin] + $site_width * int(floor(double([$box xMin] - $halo - $width - [$core xMin]) / $site_width))}]
      return [list $x $row_y]
    }
    east {
      set x [expr {[$core xMin] + $site_width * int(ceil(double([$box xMax] + $halo - [$core xMin]) / $site_width))}]
      return [list $x $row_y]
    }
  }
}

proc pin_diodes_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]

  # pins and where their diodes start
  set targets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[signal_pin $iterm INPUT]} {
        lappend targets [list $iterm {*}[outside_pin $macro $iterm $width]]
      } elseif {[signal_pin $iterm OUTPUT]} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[[[$sink getInst] getMaster] isBlock] || ![signal_pin $sink INPUT]} {
            continue
          }
          lassign [pin_center $sink] x y
          lappend targets [list $sink [expr {$x - $width / 2}] $y]
        }
      }
    }
  }

  set diodes {}
  set macro_inputs 0
  foreach target $targets {
    lassign $target iterm x y
    set name [diode_name $iterm]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} {
      error "diodes: cannot create $name"
    }
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [list $diode $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_inputs
    }
  }
  global_connect
  detailed_placement

  # distance from each diode to its pin after legalization
  set farthest 0
  set far 0
  foreach item $diodes {
    lassign $item diode iterm
    set box [$diode getBBox]
    lassign [pin_center $iterm] x y
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20 * $dbu} {
      incr far
    }
  }

  # loads on the nets that took a diode
  set over 0
  foreach net [lsort -unique [lmap item $diodes {[lindex $item 1] getNet}]] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      puts "diodes: [$net getName] has $loads loads"
      incr over
    }
  }
  puts [format "diodes: %d at macro inputs, %d at gates driven by macros, farthest %.1f um from its pin, %d over 20 um, %d nets over 8 loads" \
    $macro_inputs [expr {[llength $diodes] - $macro_inputs}] [expr {$farthest / double($dbu)}] $far $over]
}

# A repair that puts a cell before a macro input leaves the pin's diode on the old net.
# The diode is moved to the pin's new net, and both nets lose their wires to be routed again.
proc pin_diodes_follow {label} {
  set block [ord::get_db_block]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![signal_pin $iterm INPUT]} {
        continue
      }
      set diode [$block findInst [diode_name $iterm]]
      if {$diode eq "NULL"} {
        continue
      }
      set diode_pin [$diode findITerm A]
      set old [$diode_pin getNet]
      set net [$iterm getNet]
      if {$old eq $net} {
        continue
      }
      $diode_pin disconnect
      $diode_pin connect $net
      foreach changed [list $old $net] {
        if {$changed ne "NULL" && [$changed getWire] ne "NULL" && [$changed getWire] ne ""} {
          odb::dbWire_destroy [$changed getWire]
        }
      }
      incr moved
    }
  }
  puts "$label: $moved macro pin diodes moved to the pin's new net"
}
