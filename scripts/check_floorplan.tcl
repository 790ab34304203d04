# Floorplan and scan check of the ptd level
#
# Run from the repository root:
#   CHECK_DB=build/ptd/place/ptd.odb CHECK_FLOORPLAN_DB=build/ptd/floorplan/ptd.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl
# It prints one PASS or FAIL line for each item and exits 1 when any fails.

# Read the databases
foreach variable {CHECK_DB CHECK_FLOORPLAN_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL setup: $variable does not name a database"
    exit 1
  }
}
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set floorplan_db [odb::dbDatabase_create]
puts "reading $::env(CHECK_FLOORPLAN_DB)"
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow

# Record each item as it is judged
set passed 0
set failed 0
proc judge {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}
proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# List the points of an odb polygon
proc polygon_points {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# Area of a rectilinear polygon in um2
proc polygon_area {points} {
  global dbu
  set twice 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

# Cell and macro areas of a block in um2
proc areas {block} {
  global dbu
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The die outline must be the L of the plan
puts "checking the outline"
set die_points [polygon_points [$block getDieAreaPolygon]]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set die_area [polygon_area $die_points]
set box_area [expr {double($die_width) * $die_height / $dbu / $dbu}]
set notch_area [expr {$box_area - $die_area}]
judge [expr {[llength $die_points] == 6}] outline_points "[llength $die_points] vertices, 6 expected"
judge [expr {abs(double($die_width) / $die_height - 1.5) < 0.01}] outline_aspect \
  "box [microns $die_width] x [microns $die_height] um"
judge [expr {abs($notch_area / $box_area - 1.0 / 6.0) < 0.02}] outline_notch \
  "notch [format %.1f [expr {100.0 * $notch_area / $box_area}]]% of the box, a sixth expected"

# Find the notch: the box corner that lies outside the L must be the north-west one
proc inside_polygon {x y points} {
  set count [llength $points]
  set inside 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return 1
    }
    if {$x0 == $x1 && $x < $x0 && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set notch_x 0
set notch_y $die_height
foreach point $die_points {
  lassign $point x y
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
judge [expr {![inside_polygon 1 [expr {$die_height - 1}] $die_points] && $notch_x > 0}] \
  notch_corner "inner corner at [microns $notch_x], [microns $notch_y] um, notch in the north-west"

# A rectangle enters the notch when it overlaps the box x < notch_x, y > notch_y
proc in_notch {x0 y0 x1 y1} {
  global notch_x notch_y
  return [expr {$x0 < $notch_x && $y1 > $notch_y}]
}

# The starting utilization over the L core is 53%
puts "checking utilization"
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
lassign [areas $floorplan_block] start_cells start_macros
set start [expr {($start_cells + $start_macros) / $core_area}]
judge [expr {abs($start - 0.53) <= 0.005}] start_utilization \
  "[format %.1f [expr {100.0 * $start}]]% at the floorplan over [format %.4f [expr {$core_area / 1.0e6}]] mm2 of L core, 53% planned"
lassign [areas $block] cells macros
set now [expr {($cells + $macros) / $core_area}]
puts "INFO utilization: [format %.1f [expr {100.0 * $now}]]% in the checked database, cells [format %.4f [expr {$cells / 1.0e6}]] mm2, macros [format %.4f [expr {$macros / 1.0e6}]] mm2"

# Nothing may enter the notch: cells, pins, grid or wires
puts "checking the notch"
set cells_in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_in_notch
  }
}
judge [expr {$cells_in_notch == 0}] notch_cells "$cells_in_notch instances in the notch"
set pins_in_notch 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr pins_in_notch
      }
    }
  }
}
judge [expr {$pins_in_notch == 0}] notch_pins "$pins_in_notch pin shapes in the notch"
set grid_in_notch 0
set wires_in_notch 0
set top_shapes 0
set high_signal 0
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
set wire_shapes 0
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_itr [odb::dbWirePathItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr grid_in_notch
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # dbWire has no shape list in Tcl: walk its paths
  $path_itr begin $wire
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr wire_shapes
      if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr wires_in_notch
      }
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $metal5_level} {
        incr high_signal
      }
    }
  }
}
puts "read $wire_shapes routed wire shapes"
judge [expr {$grid_in_notch == 0}] notch_grid "$grid_in_notch grid shapes in the notch"
judge [expr {$wires_in_notch == 0}] notch_wires "$wires_in_notch wire shapes in the notch"

# Each interface has its side
puts "checking pin sides"
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
proc side_of {bterm} {
  global die_width die_height notch_x notch_y
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {$y0 == 0} { return south }
  if {$x1 == $die_width} { return east }
  if {$y1 == $die_height && $x0 >= $notch_x} { return north_east_arm }
  if {$x0 == $notch_x && $y0 >= $notch_y} { return notch_east }
  if {$y1 == $notch_y && $x1 <= $notch_x} { return notch_south }
  return elsewhere
}
set sides {
  {live_* notch}
  {clk_live notch}
  {rst_live_n notch}
  {replay_* south}
  {refill_* south}
  {clk_mem south}
  {rst_mem_n south}
  {rst_core_n south}
  {rec_* east}
  {reg_* east}
  {hclk east}
  {rst_host_n east}
  {test_mode north_east_arm}
  {scan_* north_east_arm}
  {sclk north_east_arm}
}
set covered {}
foreach entry $sides {
  lassign $entry pattern side
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
      continue
    }
    incr count
    lappend covered $name
    set found [side_of $bterm]
    if {!($found eq $side || ($side eq "notch" && $found in {notch_east notch_south}))} {
      lappend wrong "$name:$found"
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 3]"
}
set uncovered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $covered [$bterm getName]] < 0} {
    incr uncovered
    puts "  no side is planned for [$bterm getName]"
  }
}
judge [expr {$uncovered == 0}] pins_planned "$uncovered signal pins without a planned side"

# The live pins follow the hand-off file, outward from the inner corner
set handle [open $flow_dir/live_pins.txt]
set order_errors 0
set last(notch_east) -1
set last(notch_south) -1
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [side_of $bterm] ne $edge} {
    incr order_errors
    continue
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  set distance [expr {$edge eq "notch_east" ? $y0 - $notch_y : $notch_x - $x1}]
  if {$distance <= $last($edge)} {
    incr order_errors
  }
  set last($edge) $distance
}
close $handle
judge [expr {$order_errors == 0}] live_pin_order "$order_errors pins out of the hand-off order"

# Macros: R0 or MX, pins toward the logic, halos of 20 um
puts "checking macros"
set halo [expr {20 * $dbu}]
set core_points [polygon_points [$block getCoreAreaPolygon]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  judge [expr {$orientation in {R0 MX}}] "orientation $name" $orientation

  # The pins lie on the south edge in R0 and on the north edge in MX; the
  # row 30 um beyond that edge must be core, not the die edge
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set beyond [expr {$orientation eq "MX" ? [$box yMax] + 30 * $dbu : [$box yMin] - 30 * $dbu}]
  set facing [inside_polygon $middle $beyond $core_points]
  foreach other $macros {
    set b [$other getBBox]
    if {$middle >= [$b xMin] && $middle <= [$b xMax] && $beyond >= [$b yMin] && $beyond <= [$b yMax]} {
      set facing 0
    }
  }
  judge $facing "pins toward logic $name" \
    "pin edge [expr {$orientation eq "MX" ? "north" : "south"}] faces [expr {$facing ? "core rows" : "no logic"}]"

  # No cell and no other macro within the halo
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set master [$other getMaster]
    if {![$master isBlock] && ![$master isCore]} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      lappend near [$other getName]
    }
  }
  judge [expr {[llength $near] == 0}] "halo $name" "[llength $near] instances within 20 um [lrange $near 0 2]"
}

# Routing layers: signals on Metal1 to Metal5, nothing on TopMetal2
puts "checking layers"
set handle [open $flow_dir/route_layers.tcl]
set settings [read $handle]
close $handle
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_settings [regexp -all -inline -line {^set_routing_layers .*$} $settings]
set layers_ok [expr {[llength $layer_settings] > 0}]
foreach setting $layer_settings {
  foreach {option range} [lrange $setting 1 end] {
    lassign [split $range -] low high
    if {$low ni $allowed || $high ni $allowed} {
      set layers_ok 0
    }
  }
}
judge $layers_ok routing_layers "flow settings: [join $layer_settings {; }]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_shapes
      }
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $allowed} {
        incr high_signal
      }
    }
  }
}
judge [expr {$top_shapes == 0}] top_metal2 "$top_shapes shapes on TopMetal2"
judge [expr {$high_signal == 0}] signal_layers "$high_signal signal shapes above Metal5"

# Scan: every register a scan flop, enables connected, eight chains
puts "checking scan"
set plain 0
set scan 0
set open_enables 0
set stitched 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flip-flops stay off the chains, with their scan pins tied
  if {[string match spare_g*_dff_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr open_enables
    }
    set data [[$inst findITerm SCD] getNet]
    if {$data ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
judge [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain flops ($spare_flops spare flip-flops apart)"
judge [expr {$open_enables == 0}] scan_enables "$open_enables scan enables open"

# Count the chains: each scan_out port must trace back to a scan_in port
set chains 0
for {set index 0} {$index < 8} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set net [$out getNet]
  set length 0
  set reached 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      # Repair and hold buffers and delay cells on the routed chains
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$reached && $length > 0} {
    incr chains
  }
}
if {$stitched == 0} {
  judge 0 scan_chains "not stitched yet: no SCD pin is connected, so 0 of 8 chains"
} else {
  judge [expr {$chains == 8}] scan_chains "$chains of 8 chains trace from scan_out to scan_in, $stitched of $scan SCD pins connected"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
