# Standard-cell area by role

source [file dirname [info script]]/../flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
  read_lef [macro_view $name lef slow]
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort a cell into its role by the name that its stage gave it
# Cells of the RTL keep their unit's name, even when repair resized them.
# Fill and decap cells are counted apart, since they take only free rows.
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    return fill
  }
  if {[string match sg13g2_antennanp $master]} {
    return antenna
  }
  foreach {pattern role} {
    spare_*_tie_* "spare-cell tie cells"
    spare_* "spare cells"
    scan_lockup_* "scan lockup latches"
    scan_* "scan port buffers"
    clkbuf_* "clock tree below the taps"
    clkload* "clock tree below the taps"
    clock_leaf_pad_* "clock leaf pads"
    eco_clock_pad_* "clock leaf pads of the ECO"
    clock_pad_* "clock tap pads"
    clock_* "clock trunks and taps"
    fanout* "design rule repair"
    wire* "design rule repair"
    load_slew* "design rule repair"
    max_length* "design rule repair"
    max_cap* "design rule repair"
    rebuffer* "setup repair buffers"
    split* "setup repair buffers"
    clone* "setup repair buffers"
    hold* "hold delay cells"
    eco_hold_* "hold delay cells"
    eco_macro_* "SRAM pin buffers"
    eco_drive_* "heavy output buffers"
    input* "port buffers"
    output* "port buffers"
  } {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    return "scan flip-flops"
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cells"
  }
  return "logic of the RTL"
}

# Sum the area of each role
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind [role $inst]
  dict incr count $kind
  if {![dict exists $area $kind]} {
    dict set area $kind 0.0
  }
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Print the table, largest first
set total 0.0
set total_count 0
puts [format "%-28s %8s %12s" role cells area_um2]
foreach kind [lsort -real -decreasing -index 1 \
    [lmap kind [dict keys $area] {list $kind [dict get $area $kind]}]] {
  lassign $kind name value
  if {$name eq "fill"} {
    continue
  }
  puts [format "%-28s %8d %12.0f" $name [dict get $count $name] $value]
  set total [expr {$total + $value}]
  incr total_count [dict get $count $name]
}
puts [format "%-28s %8d %12.0f" "standard cells" $total_count $total]
if {[dict exists $area fill]} {
  puts [format "%-28s %8d %12.0f" "fill and decap, apart" [dict get $count fill] [dict get $area fill]]
}
