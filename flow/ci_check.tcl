# Flow check of a placed database, for every landing

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set part $::env(PART)
set_thread_count $thread_count

read_kit slow
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record each item as it is judged
set results {}
set failures 0
proc judge {passed item detail} {
  global results failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line "$verdict $item: $detail"
  lappend results $line
  puts $line
}
proc note {item detail} {
  global results
  set line "NOTE $item: $detail"
  lappend results $line
  puts $line
}

# Tell whether a point lies inside a rectilinear polygon, edges included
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

# Check the macros and the supplies
if {$part eq "layout"} {
  puts "checking macros"
  set core_points [polygon_points [$block getCoreAreaPolygon]]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  judge [expr {[llength $macros] == 10}] macro_count "[llength $macros] macros, 10 expected"
  foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set corners [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
      [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]]
    set inside 1
    foreach corner $corners {
      if {![inside_polygon {*}$corner $core_points]} {
        set inside 0
      }
    }
    foreach point $core_points {
      lassign $point x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside 0
      }
    }
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set orientation [$inst getOrient]
    set legal [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid && $orientation in {R0 MX}}]
    judge $legal "macro $name" "status $status, orientation $orientation, inside core $inside, on grid $on_grid"
  }
  set overlaps 0
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      set b [$second getBBox]
      if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
  judge [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

  puts "checking supplies"
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    judge [expr {$net ne "NULL" && [$net isSpecial]}] "supply net $net_name" "special net present"
    judge [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}] "supply pin $net_name" \
      "[expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}] block pins"
  }
  set open_pins 0
  set examples {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open_pins
        if {[llength $examples] < 5} {
          lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  judge [expr {$open_pins == 0}] supply_pins "$open_pins supply pins off their net $examples"
  # Check the grid's own connectivity: cells are not on their rows before
  # detailed placement, so their pin shapes are left to the check above
  foreach net_name {VDD VSS} {
    set failed [catch {check_power_grid -floorplanning -net $net_name} message]
    judge [expr {!$failed}] "power grid $net_name" [expr {$failed ? $message : "connected"}]
  }
} else {
  # Read the mode's constraints and count the names that match nothing
  puts "checking constraints of mode $part"
  set sdc_log $stage_dir/sdc_$part.log
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ptd_$part.sdc"}]
  set failed [catch {tee -file $sdc_log -quiet [list read_sdc $sdc_file]} message]
  judge [expr {!$failed}] "$part constraints read" [expr {$failed ? $message : "read"}]
  set handle [open $sdc_log]
  set text [read $handle]
  close $handle
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].* not found\.?$} $text]
  set warnings [regexp -all -line {^\[WARNING} $text]
  judge [expr {$unmatched == 0}] "$part unmatched names" "$unmatched names match nothing"
  judge [expr {$warnings == 0}] "$part constraint warnings" "$warnings warnings"

  # Find unconstrained endpoints and unclocked registers
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set setup_log $stage_dir/setup_$part.log
  tee -file $setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -generated_clocks -loops]
  set handle [open $setup_log]
  set lines [split [read $handle] "\n"]
  close $handle

  # Tell open scan data pins, which wait for the chains, from the rest
  set scan_pins 0
  set other_endpoints {}
  set section ""
  set other_warnings {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ unconstrained endpoint} $line]} {
      set section endpoints
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set section other
      lappend other_warnings $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "endpoints"} {
      # Look the pin up in the database, where brackets in names are escaped
      set slash [string last / $name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      set pin_name [string range $name [expr {$slash + 1}] end]
      if {$slash > 0 && $inst ne "NULL" && $pin_name eq "SCD" &&
          [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
          [[$inst findITerm SCD] getNet] eq "NULL"} {
        incr scan_pins
      } else {
        lappend other_endpoints $name
      }
    }
  }

  # check_setup also lists endpoints that a set_max_delay from an unclocked
  # port alone times; keep only those with no timed path at all
  set untimed {}
  set bounded 0
  foreach name $other_endpoints {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      incr bounded
    } else {
      lappend untimed $name
    }
  }
  if {$bounded > 0} {
    note "$part bounded endpoints" "$bounded endpoints are timed by a set_max_delay alone"
  }
  judge [expr {[llength $untimed] == 0}] "$part unconstrained endpoints" \
    "[llength $untimed] [lrange $untimed 0 4]"
  judge [expr {[llength $other_warnings] == 0}] "$part clocks and loops" \
    "[llength $other_warnings] [lrange $other_warnings 0 2]"
  if {$scan_pins > 0} {
    note "$part scan data pins" "$scan_pins scan flop SCD pins are open until the chains are stitched"
  }
}

# Write the verdicts
set handle [open $stage_dir/check_$part.txt w]
puts $handle [join $results "\n"]
close $handle
if {$failures > 0} {
  puts "ci check $part: $failures failed"
  exit 1
}
puts "ci check $part: all passed"
