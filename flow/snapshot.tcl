# List the boxes of a placed design by unit, for its picture

read_db $::env(SNAPSHOT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(SNAPSHOT_BOXES) w]

# Write the die outline as its vertices
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $handle "outline $outline"

# Write each macro and each placed cell with its unit
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {![regexp {^(u_stream\\\[\d\\\]\.)?(u_[a-z_]+)\.} $name -> stream unit]} {
    set unit other
  }
  puts $handle [format "%s %.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
