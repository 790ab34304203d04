# Clock tree editing and clock arrivals

# Find the centre of a cell in um
proc inst_xy {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# List the loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Drive some loads of a net through a new buffer at a point
# The buffer's output net takes the buffer's name with _net added; a net
# named like an instance would make SPEF readers take its nodes for that
# instance's pins. Returns the buffer.
proc split_net {net loads master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Find the mean place of some loads
proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [inst_xy [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Collect the clock pins below a net
# Buffers and inverters pass the clock, and so does a unit clock gate from
# its clock pin. Every other load is a clock pin of a register, latch or
# macro, or of one of the clock switch's own gates, which end a tree.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sg13g2_antennanp"} {
      continue
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK" && ![string match u_clock_switch.* [$inst getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  return $sinks
}

# Measure the late clock latencies of a pin's rise and fall in ns
# Each counts from the source edge that causes it. Returns an empty list
# where the clock does not reach the pin.
proc pin_latency {name clock} {
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set latency [dict create]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> tag_clock mark] && $tag_clock eq $clock} {
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        dict set latency $edge [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1.0e9}]
      }
    }
    $paths finish
  }
  if {![dict exists $latency rise] || ![dict exists $latency fall]} {
    return {}
  }
  return [list [dict get $latency rise] [dict get $latency fall]]
}

# Find the cell and pin of a clock pin's name
proc sink_iterm {name} {
  global block
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  return [[$block findInst $inst_name] findITerm $pin_name]
}

# Find the late clock arrival of each CCLK leaf and SRAM clock pin
# A leaf is the cell that drives a register's clock pin, and its arrival
# that of its latest register. Returns {leaves sram_pins}: leaves maps each
# leaf cell to {arrival registers}, sram_pins each SRAM clock pin to its
# arrival.
proc cclk_leaves {net} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  set macros [dict create]
  foreach sink [tree_sinks $net] {
    set latency [pin_latency $sink cclk]
    if {$latency eq ""} {
      continue
    }
    set arrival [lindex $latency 0]
    set iterm [sink_iterm $sink]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set macros $iterm $arrival
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {[dict exists $leaves $driver]} {
      lassign [dict get $leaves $driver] latest registers
      dict set leaves $driver [list [expr {max($latest, $arrival)}] [lappend registers $iterm]]
    } else {
      dict set leaves $driver [list $arrival [list $iterm]]
    }
  }
  return [list $leaves $macros]
}

# Delay the registers of one leaf by pads
# Where the leaf drives only registers, the pads go in front of its input;
# where it also drives the next level of the tree, a first pad takes over
# its registers.
proc pad_leaf {driver registers count} {
  global leaf_pad_count leaf_pad_prefix
  if {$count <= 0} {
    return
  }
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  if {[llength [net_loads [$output getNet]]] == [llength $registers]} {
    set pin [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  } else {
    set pad [split_net [$output getNet] $registers sg13g2_buf_2 ${leaf_pad_prefix}_[incr leaf_pad_count] \
      {*}[centroid $registers]]
    set pin [$pad findITerm A]
    incr count -1
  }
  pad_pin $pin $count $driver
}

# Put pads in front of one input pin, at a cell
proc pad_pin {pin count at} {
  global leaf_pad_count leaf_pad_prefix
  lassign [inst_xy $at] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [split_net [$pin getNet] [list $pin] sg13g2_buf_2 ${leaf_pad_prefix}_[incr leaf_pad_count] $x $y]
    set pin [$pad findITerm A]
  }
}
set leaf_pad_count 0
set leaf_pad_prefix clock_leaf_pad

# Size the pads
# One sg13g2_buf_2 pad adds about 0.13 ns at the slow corner with the late
# derate. An SRAM clock pin is balanced to sram_lead ahead of the latest
# register: the SRAM's read path wants the early clock, since its
# clock-to-output at the slow corner is most of a CCLK period, and the
# second full pass met setup with the SRAMs 0.24 to 0.5 ns ahead of the
# mean register. The lead keeps the whole CCLK window, SRAM clock pins
# included, within the specification's skew.
set pad_delay 0.13
set sram_lead 0.30

