# List the boxes of a design by unit, for its picture

read_db $::env(SNAPSHOT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(SNAPSHOT_BOXES) w]

proc write_box {handle kind box dbu} {
  puts $handle [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Write the die outline as its vertices
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $handle "outline $outline"

# Write each macro and each placed cell with its unit
# Fill cells are left out, since they cover every free site of the rows.
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {![regexp {^(u_stream\\\[\d\\\]\.)?(u_[a-z_]+)\.} $name -> stream unit]} {
    set unit other
  }
  write_box $handle $unit [$inst getBBox] $dbu
}

# Write the signal pins
# The supply pins are the TopMetal1 stripes, which are drawn with the routing.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_box $handle pin $box $dbu
    }
  }
}

# Write the routing when asked for
# Signal wires and the TopMetal1 supply stripes are listed apart, so that
# the picture can show the wires as a faint background.
if {[info exists ::env(SNAPSHOT_ROUTING)] && $::env(SNAPSHOT_ROUTING)} {
  set wire_count 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          write_box $handle wire $shape $dbu
          incr wire_count
        }
      }
    }
  }

  set stripe_count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          write_box $handle stripe $box $dbu
          incr stripe_count
        }
      }
    }
  }
  puts "routing: $wire_count wire segments, $stripe_count TopMetal1 stripes"
  if {$wire_count == 0 || $stripe_count == 0} {
    error "no routing in $::env(SNAPSHOT_ODB)"
  }
}
close $handle
puts "wrote $::env(SNAPSHOT_BOXES)"
