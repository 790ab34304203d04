# Clock trees and timing repair of the ptd level

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set stage_dir $::env(STAGE_DIR)
set cts_step $::env(CTS_STEP)
set_thread_count $thread_count

# Read the database of the step before
# The tree is built and balanced at the slow corner. Repair runs one mode
# and one corner a session, as sign-off times them.
set corner [expr {$cts_step eq "repair" ? $::env(CORNER) : "slow"}]
read_kit $corner
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

# Read the kit's wire model and the mode's constraints
# After the tree the constraints are read with the tree built and its
# wires estimated, so that the port budgets count from the mean clock
# arrival of the registers.
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl
if {$cts_step ne "tree"} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$cts_step ne "tree"} {
  set_propagated_clock [all_clocks]
}

# Print the time taken at each step
set start [clock seconds]
proc step {name} {
  global start
  puts [format "step %-24s %5d s" $name [expr {[clock seconds] - $start}]]
}

# Lay repeaters from a driver's net to one load
# The route runs first along the axis named by order (x or y), then along
# the other, with a repeater at most every spacing um. Returns the number of
# repeaters.
proc add_repeaters {net load x0 y0 order spacing master prefix} {
  lassign [inst_xy [$load getInst]] x1 y1
  if {$order eq "y"} {
    set corner [list $x0 $y1]
  } else {
    set corner [list $x1 $y0]
  }
  set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
  set length [expr {$first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1])}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0.0}]
      lappend points [list [expr {$x0 + ([lindex $corner 0] - $x0) * $fraction}] \
        [expr {$y0 + ([lindex $corner 1] - $y0) * $fraction}]]
    } else {
      set rest [expr {$length - $first}]
      set fraction [expr {($along - $first) / $rest}]
      lappend points [list [expr {[lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction}] \
        [expr {[lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction}]]
    }
  }

  # Insert from the load backward, so each repeater drives the one after it
  set index [llength $points]
  foreach point [lreverse $points] {
    set repeater [split_net $net [list $load] $master ${prefix}_$index {*}$point]
    set load [$repeater findITerm A]
    incr index -1
  }
  return [llength $points]
}

# Collect the clock pins below a tap's input pin, or the tap's own SRAM clock pin
proc tree_sinks_from {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [tree_sinks [[$inst findITerm X] getNet]]
  } elseif {[[$inst getMaster] isBlock]} {
    return [list "[$inst getName]/[[$pin getMTerm] getName]"]
  }
  return [tree_sinks [[$inst findITerm GCLK] getNet]]
}

# Tell an SRAM clock pin from a register's
proc macro_sink {name} {
  return [[[[sink_iterm $name] getInst] getMaster] isBlock]
}

# Report the latency of every tap's clock pins
# Returns {tap {mean_latency distortion latest}} over the tap's registers,
# where the distortion is the mean difference between the fall and rise
# latencies of the registers' clock pins. SRAM clock pins are listed apart.
proc tap_latencies {taps} {
  global tap_clock
  sta::worst_slack_cmd max
  set result [dict create]
  dict for {tap pin} $taps {
    set values {}
    set macros {}
    set distortion 0.0
    foreach sink [tree_sinks_from $pin] {
      set latency [pin_latency $sink $tap_clock($tap)]
      if {$latency eq ""} {
        continue
      }
      if {[macro_sink $sink]} {
        lappend macros [format %.3f [lindex $latency 0]]
        continue
      }
      lappend values [lindex $latency 0]
      set distortion [expr {$distortion + [lindex $latency 1] - [lindex $latency 0]}]
    }
    if {[llength $values] == 0 && [llength $macros] == 0} {
      error "tap $tap reaches no clocked pin of $tap_clock($tap)"
    } elseif {[llength $values] == 0} {
      puts [format "  %-34s %-8s SRAM %s" $tap $tap_clock($tap) [join $macros]]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set distortion [expr {$distortion / [llength $values]}]
    dict set result $tap [list $mean $distortion $latest]
    puts [format "  %-34s %-8s %4d pins  mean %.3f  min %.3f  max %.3f  fall-rise %+4.0f ps  SRAM %s" $tap \
      $tap_clock($tap) [llength $values] $mean [tcl::mathfunc::min {*}$values] \
      $latest [expr {$distortion * 1000}] [join $macros]]
  }
  return $result
}

# Delay a tap by buffers in front of its input pin
# Each pad buffer stands at the tap. Returns the new input pin of the tap.
proc pad_tap {tap pin count {master sg13g2_buf_2}} {
  global pad_count
  if {![info exists pad_count($tap)]} {
    set pad_count($tap) 0
  }
  lassign [inst_xy [$pin getInst]] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [split_net [$pin getNet] [list $pin] $master clock_pad_${tap}_[incr pad_count($tap)] $x $y]
    set pin [$pad findITerm A]
  }
  return $pin
}

# Legalize the tree and time it
proc legalize {} {
  detailed_placement -max_displacement {1000 600}
  check_placement
  estimate_parasitics -placement
}

# Balance the clk_mem tree against CCLK in replay mode
# In replay mode CCLK and clk_mem come from one source, and paths between
# them are timed as synchronous. The clk_mem taps are padded to the mean
# latency of the CCLK registers.
if {$cts_step eq "replay"} {
  estimate_parasitics -placement
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_clk_mem_tap_(.*)$} [$inst getName] -> tap]} {
      set pin [$inst findITerm A]
      while {[string match clock_pad_* [[net_driver [$pin getNet]] getName]]} {
        set pin [[net_driver [$pin getNet]] findITerm A]
      }
      dict set taps $tap $pin
      set tap_clock($tap) clk_mem
    }
  }
  set pad_delay 0.13
  foreach round {1 2} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin [all_registers -clock_pins] {
      set latency [pin_latency [get_full_name $pin] cclk]
      if {$latency ne ""} {
        lappend values [lindex $latency 0]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CCLK mean latency in replay mode %.3f ns over %d registers" $target [llength $values]]
    puts "tap latencies, replay mode, slow corner, before round $round"
    dict for {tap figures} [tap_latencies $taps] {
      set count [expr {int(round(($target - [lindex $figures 0]) / $pad_delay))}]
      if {$count > 0} {
        dict set taps $tap [pad_tap $tap [dict get $taps $tap] $count]
      }
    }
    legalize
  }
  puts "tap latencies, replay mode, slow corner, after padding"
  tap_latencies $taps
  step balance_replay
  global_connect
  write_db $stage_dir/ptd_balanced.odb
  exit
}

# Balance the trees against each other in shift mode
# sclk reaches every tree one test mux from its functional source. The
# clk_mem and hclk pins lie farther from their muxes than clk_live does
# from its own, so their registers come early in shift mode. The sclk
# branches to the clk_mem and hclk muxes are padded until the mean sclk
# latency of each tree's registers meets that of CCLK.
if {$cts_step eq "shift"} {
  estimate_parasitics -placement
  set branches [dict create]
  foreach {tree mux} {clk_mem u_clk_mem_mux.u_cell hclk u_hclk_mux.u_cell} {
    dict set branches $tree [[$block findInst $mux] findITerm A1]
  }
  proc tree_mean {mux} {
    global block
    set values {}
    foreach sink [tree_sinks [[[$block findInst $mux] findITerm X] getNet]] {
      set latency [pin_latency $sink sclk]
      if {$latency ne ""} {
        lappend values [lindex $latency 0]
      }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set pad_delay 0.13
  foreach round {1 2} {
    sta::worst_slack_cmd max
    set target [tree_mean u_clock_switch.u_cclk_or.u_cell]
    puts [format "shift round %d: CCLK registers at %.3f ns" $round $target]
    foreach {tree mux} {clk_mem u_clk_mem_mux.u_cell hclk u_hclk_mux.u_cell} {
      set mean [tree_mean $mux]
      set count [expr {int(round(($target - $mean) / $pad_delay))}]
      puts [format "  %s registers at %.3f ns, %d pads" $tree $mean [expr {max($count, 0)}]]
      if {$count > 0} {
        dict set branches $tree [pad_tap sclk_$tree [dict get $branches $tree] $count]
      }
    }
    legalize
  }
  sta::worst_slack_cmd max
  puts [format "shift: CCLK registers at %.3f ns, clk_mem at %.3f ns, hclk at %.3f ns" \
    [tree_mean u_clock_switch.u_cclk_or.u_cell] [tree_mean u_clk_mem_mux.u_cell] [tree_mean u_hclk_mux.u_cell]]
  step balance_shift
  global_connect
  write_db $stage_dir/ptd_shift_balanced.odb
  exit
}

# Repair setup and hold in one mode at one corner
# Delay cells are allowed for hold here: an SRAM input needs about 0.9 ns
# of hold at the slow corner. Setup is repaired at the slow corner only.
# Hold keeps 0.1 ns at the fast corner, where scan paths lost 0.17 ns
# between this estimate and the extracted routes.
if {$cts_step eq "repair"} {
  set mode $::env(MODE)
  unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
  estimate_parasitics -placement
  proc slack_line {label} {
    puts [format "%-28s setup WNS %.3f TNS %.2f  hold WNS %.3f TNS %.2f ns" $label \
      [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
      [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  }
  slack_line "$mode $corner before"

  # Repair slew, capacitance and fanout at the slow corner
  # Slews are held to 0.75 ns, 30% of the kit's 2.5 ns limit. Routed, the
  # nets of 300-400 um that size-1 gates drive in the walkers and caches
  # carry twice their estimated load, mostly coupling to parallel
  # neighbours, and such a net lost 0.6 ns of setup between global route
  # and extraction. A limit of 0.5 ns added 1,561 buffers, which left the
  # global route with overflow at tile 2.
  if {$corner eq "slow"} {
    repair_design -slew_margin 70
    legalize
    slack_line "$mode $corner design rules"
  }

  # Repair setup twice around legalization
  # Legalizing the repair's own buffers moves their neighbours, which
  # stretches some of the paths that it has just repaired.
  if {$corner eq "slow"} {
    foreach round {1 2} {
      repair_timing -setup -setup_margin 0.0 -repair_tns 100
      slack_line "$mode $corner setup round $round"
      legalize
      slack_line "$mode $corner legalized"
    }
  }
  repair_timing -hold -hold_margin [expr {$corner eq "fast" ? 0.1 : 0.05}]
  slack_line "$mode $corner after hold"
  legalize
  slack_line "$mode $corner legalized"
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  step repair
  global_connect
  write_db $::env(OUT_ODB)
  exit
}

# Release the placement fences
# The fences kept each walker in its tile through placement. The tree and
# the repairs add cells inside them, and in a fence three quarters full the
# legalizer moved walker cells up to 300 um away. Without the fences a new
# cell only pushes its neighbours aside.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Read the floorplan back
# The notch's lower edge is the lowest point of the die's west edge. The
# arms' mouths lie one halo and 40 um outside the walker SRAMs.
set die_points [[$block getDieAreaPolygon] getPoints]
set notch_y 1.0e9
for {set index 0} {$index < [$die_points size]} {incr index} {
  set point [$die_points get $index]
  if {[$point getX] == 0 && [$point getY] > 0} {
    set notch_y [expr {min($notch_y, [$point getY] / double($dbu))}]
  }
}
set halo 20.0
proc stream_macro {stream} {
  global block
  return [$block findInst "u_stream\\\[$stream\\\].u_cache.u_data.u_macro"]
}
foreach stream {0 1 2 3} {
  set box [[stream_macro $stream] getBBox]
  set stream_left($stream) [expr {[$box xMin] / double($dbu)}]
  set stream_right($stream) [expr {[$box xMax] / double($dbu)}]
}
set south_mouth [expr {max($stream_right(0), $stream_right(1)) + $halo + 40.0}]
set east_mouth [expr {min($stream_left(2), $stream_left(3)) - $halo - 40.0}]
set hub_split [expr {($south_mouth + $east_mouth) / 2.0}]
puts "notch at y $notch_y, arm mouths at x $south_mouth and $east_mouth"

# Build a clock's trunk from its root net down to its taps
# classify maps a load to a region and a tap. A root buffer at the driver
# feeds one buffer per region, which feeds one buffer per tap, with
# repeaters on every long leg. A region's buffer stands at the mean place of
# its loads, moved into the arm's mouth for an arm; a tap's buffer at the mean
# place of its loads. A tap of one load, a unit clock gate, gets no buffer.
# Returns the input pin of each tap by tap name.
set trunk_spacing 500.0
array set source_clock {cclk cclk clk_mem clk_mem hclk hclk live clk_live}
proc build_trunk {clock net exclude classify} {
  global trunk_spacing
  set driver_xy [inst_xy [net_driver $net]]
  set loads {}
  foreach iterm [net_loads $net] {
    if {[lsearch -exact $exclude $iterm] < 0} {
      lappend loads $iterm
    }
  }
  set regions {}
  foreach iterm $loads {
    lassign [{*}$classify [$iterm getInst]] region tap mouth
    if {[lsearch -exact $regions $region] < 0} {
      lappend regions $region
      set region_taps($region) {}
      set region_mouth($region) $mouth
    }
    if {[lsearch -exact $region_taps($region) $tap] < 0} {
      lappend region_taps($region) $tap
    }
    lappend tap_loads($tap) $iterm
  }

  set root [split_net $net $loads sg13g2_buf_16 clock_${clock}_root {*}$driver_xy]
  set root_net [[$root findITerm X] getNet]
  set taps [dict create]
  foreach region $regions {
    set region_loads {}
    foreach tap $region_taps($region) {
      lappend region_loads {*}$tap_loads($tap)
    }
    set point [centroid $region_loads]
    if {$region_mouth($region) ne ""} {
      lset point 0 $region_mouth($region)
    }
    set region_buffer [split_net $root_net $region_loads sg13g2_buf_16 \
      clock_${clock}_${region}_branch {*}$point]
    set region_net [[$region_buffer findITerm X] getNet]
    foreach tap $region_taps($region) {
      set tap_pin [lindex $tap_loads($tap) 0]
      if {[llength $tap_loads($tap)] > 1} {
        set tap_buffer [split_net $region_net $tap_loads($tap) sg13g2_buf_8 clock_${clock}_tap_$tap \
          {*}[centroid $tap_loads($tap)]]
        set tap_pin [$tap_buffer findITerm A]
      }
      add_repeaters $region_net $tap_pin {*}$point y $trunk_spacing sg13g2_buf_16 \
        clock_${clock}_${tap}_leg
      dict set taps $tap $tap_pin
      set ::tap_clock($tap) $::source_clock($clock)
    }
    add_repeaters $root_net [$region_buffer findITerm A] {*}$driver_xy y $trunk_spacing sg13g2_buf_16 \
      clock_${clock}_${region}_branch_leg
  }
  puts "$clock trunk: [llength $regions] regions, [dict size $taps] taps, [llength $loads] loads"
  return $taps
}

# Sort the CCLK loads
# Each walker tile is a tap in its arm, and so is every unit clock gate, so
# that each gated branch can be delayed on its own. Every SRAM clock pin is
# a tap of its own too: on a tap with registers, the tree builder gave the
# registers a level of their own below the SRAM's, 0.15 ns more, and the
# record FIFO's SRAM so made the hub's east tap the latest by 0.14 ns. The hub is split into a
# north region and, below the notch, a west and an east region. The three
# largest hub units get a tap of their own in each region that they reach.
proc cclk_place {inst} {
  global notch_y hub_split south_mouth east_mouth stream_left
  set name [$inst getName]
  lassign [inst_xy $inst] x y
  if {[regexp {^u_stream\\\[([0-9])\\\]\.u_(cache|walker)\.} $name -> stream]} {
    if {$stream_left($stream) < $hub_split} {
      set arm [list south_arm $south_mouth]
    } else {
      set arm [list east_arm $east_mouth]
    }
  } elseif {$y >= $notch_y} {
    set arm [list hub_north ""]
  } elseif {$x < $hub_split} {
    set arm [list hub_west ""]
  } else {
    set arm [list hub_east ""]
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    regsub -all {[^A-Za-z0-9]+} [string map {.u_cell "" u_ ""} $name] _ tap
    set tap gate_[string trim $tap _]
  } elseif {[[$inst getMaster] isBlock]} {
    regsub -all {[^A-Za-z0-9]+} [string map {.u_macro "" u_ ""} $name] _ tap
    set tap sram_[string trim $tap _]
  } elseif {[info exists stream]} {
    set tap tile_$stream
  } elseif {[regexp {^(u_register_port|u_byte_queue|u_refill_engine)\.} $name -> unit]} {
    set tap [lindex $arm 0]_[string range $unit 2 end]
  } else {
    set tap [lindex $arm 0]
  }
  return [list [lindex $arm 0] $tap [lindex $arm 1]]
}

# Sort the clk_mem loads
# The switch controller sits at the root, and the refill port side lies
# south of the hub.
proc clk_mem_place {inst} {
  global clk_mem_root_xy
  lassign [inst_xy $inst] x y
  lassign $clk_mem_root_xy x0 y0
  if {abs($x - $x0) + abs($y - $y0) < 250.0} {
    return {switch switch ""}
  }
  return {refill refill ""}
}

# Sort the hclk loads between the record FIFO's read side and the register port
proc hclk_place {inst} {
  if {[string match u_record_fifo.* [$inst getName]]} {
    return {host record ""}
  }
  return {host register ""}
}

# Put the live leg's registers on one tap
proc live_place {inst} {
  return {switch leg ""}
}

# Buffer the clock pins to the tree roots
# The roots stand at the notch's inner corner. clk_mem enters on the south
# edge and hclk on the east edge. sclk enters on the north edge of the east
# arm, and its pin buffer is moved back to the pin, so that one buffered
# leg feeds the three test muxes together.
proc pin_buffer {port} {
  global block
  return [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
}
proc mux_input {name pin} {
  global block
  return [[$block findInst $name] findITerm $pin]
}
set input_spacing 500.0

# Give the clk_mem and hclk pin buffers the drive of the trunk
# Their legs are the longest ahead of a root. The clk_live pin buffer stays
# as it is, since its rise is slower than its fall and so offsets the fall
# of the switch's OR.
foreach port {clk_mem hclk} {
  [pin_buffer $port] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}

# Move a pin buffer to its pin, 10 um inside the core edge nearest the pin
# Placement leaves a clock pin buffer beside its only load, the test mux,
# so the port's own driver would pull the whole leg: from the clk_mem pin
# on the south edge that took 0.5 ns more than the live leg, and the legs
# came 0.38 ns apart.
proc move_to_pin {buffer port} {
  global block dbu
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set inset [expr {10 * $dbu}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set edges [list \
    [list [expr {$y - [$core yMin]}] $x [expr {[$core yMin] + $inset}]] \
    [list [expr {[$core yMax] - $y}] $x [expr {[$core yMax] - $inset - $height}]] \
    [list [expr {$x - [$core xMin]}] [expr {[$core xMin] + $inset}] $y] \
    [list [expr {[$core xMax] - $x}] [expr {[$core xMax] - $inset - $width}] $y]]
  lassign [lindex [lsort -integer -index 0 [lmap edge $edges {list [expr {abs([lindex $edge 0])}] {*}[lrange $edge 1 2]}]] 0] \
    distance new_x new_y
  $buffer setLocation $new_x $new_y
}
foreach port {clk_mem hclk} {
  move_to_pin [pin_buffer $port] $port
}

# Lay the clk_mem and hclk legs
set clk_mem_input [mux_input u_clk_mem_mux.u_cell A0]
add_repeaters [$clk_mem_input getNet] $clk_mem_input {*}[inst_xy [pin_buffer clk_mem]] y \
  $input_spacing sg13g2_buf_16 clock_clk_mem_input
set hclk_input [mux_input u_hclk_mux.u_cell A0]
add_repeaters [$hclk_input getNet] $hclk_input {*}[inst_xy [pin_buffer hclk]] x \
  $input_spacing sg13g2_buf_16 clock_hclk_input

# Move the sclk pin buffer to its pin and lay its leg to the test muxes
set sclk_buffer [pin_buffer sclk]
set pin_box [lindex [[$block findBTerm sclk] getBPins] 0]
set pin_box [$pin_box getBBox]
set core [$block getCoreArea]
$sclk_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 10 * $dbu}]
set sclk_net [[$sclk_buffer findITerm X] getNet]
set sclk_loads [net_loads $sclk_net]
set sclk_muxes [split_net $sclk_net $sclk_loads sg13g2_buf_8 clock_sclk_muxes {*}[centroid $sclk_loads]]
add_repeaters $sclk_net [$sclk_muxes findITerm A] {*}[inst_xy $sclk_buffer] y $input_spacing \
  sg13g2_buf_16 clock_sclk_input
step pin_legs

# List the unit clock gates
set unit_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clock_switch.* [$inst getName]]} {
    lappend unit_gates $inst
  }
}

# Build the trunks
# The switch's own leg gates stay on the roots, ahead of every trunk.
set taps [build_trunk cclk [$block findNet cclk] {} cclk_place]
set clk_mem_root [[[$block findInst u_clk_mem_mux.u_cell] findITerm X] getNet]
set clk_mem_root_xy [inst_xy [$block findInst u_clk_mem_mux.u_cell]]
set taps [dict merge $taps [build_trunk clk_mem $clk_mem_root \
  [list [mux_input u_clock_switch.u_memory_gate.u_cell CLK]] clk_mem_place]]
set hclk_root [[[$block findInst u_hclk_mux.u_cell] findITerm X] getNet]
set taps [dict merge $taps [build_trunk hclk $hclk_root {} hclk_place]]
set live_root [[[$block findInst u_clock_switch.u_live_mux.u_cell] findITerm X] getNet]
set taps [dict merge $taps [build_trunk live $live_root \
  [list [mux_input u_clock_switch.u_live_gate.u_cell CLK]] live_place]]
step trunks

# Even out the rise and fall of the live leg
# Half of 8.474 ns leaves 37 ps above the shortest CCLK phase of 4.2 ns.
# The switch's OR and mux pass a rise faster than a fall, by about 40 ps
# in all at the slow corner, which the switch output itself must not show.
# A sg13g2_buf_4, whose rise is slower than its fall, is added ahead of the
# live mux, and the live trunk's root is a sg13g2_buf_4 too, which loads
# the mux less.
set live_input [mux_input u_clock_switch.u_live_mux.u_cell A0]
split_net [$live_input getNet] [list $live_input] sg13g2_buf_4 clock_live_even \
  {*}[inst_xy [$live_input getInst]]
[$block findInst clock_live_root] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]

# Build the leaves below the taps and the unit clock gates
# IHP's fanout limit of 8 holds on clocks too, so no cluster is larger.
set leaf_nets {}
dict for {tap pin} $taps {
  set inst [$pin getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach gate $unit_gates {
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "leaf nets: [join $leaf_nets]"

clock_tree_synthesis -clk_nets [join $leaf_nets] -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 300 -sink_clustering_max_diameter 150 -apply_ndr none -dont_use_dummy_load
step leaves

# Put a level of copies below each tree buffer that drives more than eight
# The tree builder drove 16 or 32 branch buffers straight from the root
# buffer of the unit clock gates' leaf trees and of three tile taps' (first
# full pass), over the kit's fanout limit. Each such root now drives
# copies of itself, each with a run of at most eight of its loads, so that
# a clock gate still drives one buffer; the padding below balances the
# level. The timing ECO of the first full pass had split these roots into
# copies in parallel on the gate's output instead, which made the gate's
# rise and fall 0.07 ns apart and cost the deformatter's registers as much
# CCLK phase.
foreach inst [wide_clock_buffers $block 8] {
  set output [[$inst findITerm X] getNet]
  set runs [load_runs [clock_buffer_loads $inst] 8]
  set index 0
  foreach run $runs {
    split_net $output $run [[$inst getMaster] getName] "[$inst getName]_level_[incr index]" {*}[centroid $run]
  }
  puts "[$inst getName]: [llength $runs] copies below it"
}
step levels

# Give every inner buffer of the leaf trees the strongest drive
# Routed, the inner nets of walker 3's tree ran round the SRAM strips and
# carried 0.23 to 0.24 pF where placement estimated 0.09 to 0.12 pF: a
# sg13g2_buf_8 there took 0.37 ns a stage, and walker 3's registers came
# 0.13 ns later than their global-route estimate. A sg13g2_buf_16 halves
# what such a detour costs.
set inner 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    continue
  }
  foreach iterm [clock_buffer_loads $inst] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr inner
      break
    }
  }
}
puts "$inner inner tree buffers made sg13g2_buf_16"

# Move each inner tree buffer to the middle of its loads
# The tree builder puts a branch buffer at the centre of its part of the
# tree, which in the arms can fall on an SRAM strip. Legalizing then moved
# it to the far side of the strip: two of walker 3's second-level buffers
# stood 250 um south of their loads, behind the tag SRAM, and their nets
# crossed the strip twice (0.24 pF routed). A buffer over 100 um from the
# middle of its loads is moved there; a nearer one stays where the tree
# builder balanced it. Where the middle of the loads is itself under an
# SRAM, the buffer goes to the load nearest it. Two passes let a buffer
# follow loads that have moved.
set far_from_loads 100.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
}
proc under_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
foreach pass {1 2} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set loads [clock_buffer_loads $inst]
    if {![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [centroid $loads] x y
    lassign [inst_xy $inst] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < $far_from_loads} {
      continue
    }
    if {[under_macro $x $y]} {
      set nearest [lindex [lsort -real -index 0 [lmap iterm $loads {
        lassign [inst_xy [$iterm getInst]] load_x load_y
        list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y
      }]] 0]
      lassign $nearest distance x y
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    incr moved
  }
  puts "inner tree buffers, pass $pass: $moved moved to the middle of their loads"
}

# Move every unit clock gate next to the root of its leaf tree
# The tree builder puts the root buffer in the middle of the gate's
# registers. The weak gate then drives a short wire.
foreach gate $unit_gates {
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 1} {
    $gate setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  }
}

set_propagated_clock [all_clocks]
legalize
step legalize

# Even out the rise and fall below the CCLK taps
# Each sg13g2_buf_16 and sg13g2_buf_8 of the trunk and the leaves passes a
# rise about 7 ps faster than a fall, 40 to 60 ps in all at an ungated
# register; at most gated registers the unit clock gate offsets it. Where a
# tap's registers see the fall over 20 ps later than the rise, its buffer
# becomes a sg13g2_buf_4, whose rise is the slower, and where they still
# do, a sg13g2_buf_4 is added as its first pad. The latest tap then sets
# the target of every other: in trials a sg13g2_buf_4 at the leaves instead
# cost as much on long leaf nets, and evened out too little on short ones.
puts "tap latencies, live mode, slow corner, before padding"
set means [tap_latencies $taps]
foreach level {buffer pad} {
  dict for {tap figures} $means {
    if {$tap_clock($tap) ne "cclk" || [lindex $figures 1] <= 0.020} {
      continue
    }
    set pin [dict get $taps $tap]
    if {$level eq "pad"} {
      dict set taps $tap [pad_tap $tap $pin 1 sg13g2_buf_4]
    } elseif {[string match clock_cclk_tap_* [[$pin getInst] getName]]} {
      [$pin getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
  }
  legalize
  puts "tap latencies, live mode, slow corner, rise and fall evened out by the $level"
  set means [tap_latencies $taps]
}

# Balance every CCLK leaf to the latest register leaf
# Padding each tap to the latest tap's mean left the spread inside the
# taps: in the second full pass CCLK spanned 2.43 to 3.04 ns here, and the
# SRAM clock pins came 0.3 to 0.5 ns ahead of the earliest register. The
# target is now the latest register of any CCLK tap. A tap first takes the
# pads that its own latest register allows, in front of its input, and
# then each leaf buffer, or unit clock gate that drives registers, takes
# the pads that it still needs, in front of its own input. One pad buffer
# adds about 0.13 ns at the slow corner with the late derate, so every
# leaf lands within half a pad of the target.
#
# An SRAM clock pin is padded on its own to sram_lead ahead of the target.
set target 0.0
dict for {tap figures} $means {
  if {$tap_clock($tap) eq "cclk"} {
    set target [expr {max($target, [lindex $figures 2])}]
  }
}
puts [format "CCLK target: latest register %.3f ns, SRAM clock pins %.3f ns" $target \
  [expr {$target - $sram_lead}]]

# Choose a pad cell that evens out a tap's rise and fall
# On a CCLK tap whose fall still comes over 10 ps later than its rise, a
# pad is a sg13g2_buf_4 (about 25 ps the other way), where it comes
# earlier a sg13g2_buf_8 (7 ps), and a sg13g2_buf_2 otherwise.
proc pad_master {tap distortion_name} {
  global tap_clock
  upvar $distortion_name distortion
  if {$tap_clock($tap) ne "cclk" || abs($distortion) < 0.010} {
    return sg13g2_buf_2
  } elseif {$distortion > 0} {
    set distortion [expr {$distortion - 0.025}]
    return sg13g2_buf_4
  }
  set distortion [expr {$distortion + 0.007}]
  return sg13g2_buf_8
}

# Pad the taps
# A CCLK tap is padded by its latest register, every other tap but the
# clk_mem ones by its mean, which meets the CCLK registers' mean at the
# target.
foreach round {1 2} {
  dict for {tap figures} $means {
    if {$tap_clock($tap) eq "clk_mem"} {
      continue
    }
    set reference [lindex $figures [expr {$tap_clock($tap) eq "cclk" ? 2 : 0}]]
    set count [expr {int(round(($target - $reference) / $pad_delay))}]
    set distortion [lindex $figures 1]
    for {set index 0} {$index < $count} {incr index} {
      dict set taps $tap [pad_tap $tap [dict get $taps $tap] 1 [pad_master $tap distortion]]
    }
  }
  legalize
  puts "tap latencies, live mode, slow corner, tap padding round $round"
  set means [tap_latencies $taps]
}
step pad_taps

# Pad the leaves and the SRAM clock pins, twice around legalization
# The first round pads each leaf only as far as it stays short of the
# target, since a pad cannot be taken off again, and the second to within
# half a pad of it.
proc pads_needed {pads round} {
  return [expr {$round == 1 ? int(floor($pads)) : int(round($pads))}]
}

# Pad one SRAM clock pin
# The pads stand at the pin's leaf buffer, so that the wire into the macro
# stays as the tree built it. Where that buffer lies more than 100 um from
# the pin, the pad that drives the wire is an sg13g2_buf_8: an
# sg13g2_buf_2 there drove 525 um into cache 0's tag SRAM and read 0.5 ns
# later on the global routes than on the placement estimate, and that SRAM
# then missed hold by 0.9 ns.
proc pad_sram_pin {pin count} {
  global dbu leaf_pad_count leaf_pad_prefix
  set driver [net_driver [$pin getNet]]
  lassign [inst_xy $driver] driver_x driver_y
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 100.0} {
    set pad [split_net [$pin getNet] [list $pin] sg13g2_buf_8 ${leaf_pad_prefix}_[incr leaf_pad_count] $driver_x $driver_y]
    set pin [$pad findITerm A]
    incr count -1
  }
  pad_pin $pin $count $driver
}

foreach round {1 2} {
  lassign [cclk_leaves [$block findNet cclk]] leaves macros
  set leaf_pads 0
  dict for {driver figures} $leaves {
    lassign $figures arrival registers
    set count [pads_needed [expr {($target - $arrival) / $pad_delay}] $round]
    pad_leaf $driver $registers $count
    incr leaf_pads [expr {max($count, 0)}]
  }
  set sram_pads 0
  dict for {input arrival} $macros {
    set count [pads_needed [expr {($target - $sram_lead - $arrival) / $pad_delay}] $round]
    if {$count > 0} {
      pad_sram_pin $input $count
      incr sram_pads $count
    }
  }
  puts "leaf padding round $round: [dict size $leaves] leaves, $leaf_pads leaf pads, $sram_pads SRAM pads"
  legalize
}

# Report the balanced tree
lassign [cclk_leaves [$block findNet cclk]] leaves macros
set arrivals [lmap figures [dict values $leaves] {lindex $figures 0}]
puts [format "CCLK leaves: %d, arrival %.3f to %.3f ns, target %.3f ns" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
set order [lsort -real -decreasing -index 1 [lmap {driver figures} $leaves {list [$driver getName] [lindex $figures 0]}]]
foreach entry [lrange $order 0 9] {
  puts [format "  late leaf %-56s %.3f ns" {*}$entry]
}
dict for {input arrival} $macros {
  puts [format "  SRAM clock pin %-51s %.3f ns" [[$input getInst] getName]/[[$input getMTerm] getName] $arrival]
}
puts "tap latencies, live mode, slow corner, balanced"
set means [tap_latencies $taps]
step pad_leaves

write_db $stage_dir/ptd_tree.odb
