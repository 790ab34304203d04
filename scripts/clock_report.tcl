# Clock tree figures of one mode at one corner

source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set_thread_count $thread_count

source [file dirname [info script]]/../flow/typical.tcl
if {$corner eq "typical"} {
  read_kit_typical
} else {
  read_kit $corner
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Read the parasitics and the mode's constraints as after the tree
# The parasitics are read again after the constraints, which set loads.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
proc read_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "extracted"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
read_parasitics
read_sdc constraints/ptd_$mode.sdc
set parasitics [read_parasitics]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "clock report: $mode mode, $corner corner, $parasitics parasitics"

# Late arrival of each transition at a pin, by clock
# Returns a dict {clock {pin_edge {source_edge latency_ns}}}; the latency
# counts from the source edge that causes the transition.
proc pin_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1.0e9}]
      dict set found $clock $edge [list $source $latency]
    }
    $paths finish
  }
  return $found
}

# Shortest phase at a pin
# A phase lasts half the period, plus or minus the difference between the
# latencies of the pin's two transitions.
proc min_phase {clock arrivals} {
  set period [expr {[[sta::find_clock $clock] period] * 1.0e9}]
  if {![dict exists $arrivals rise] || ![dict exists $arrivals fall]} {
    return ""
  }
  set rise [lindex [dict get $arrivals rise] 1]
  set fall [lindex [dict get $arrivals fall] 1]
  return [expr {$period / 2.0 - abs($rise - $fall)}]
}

# Collect every register clock pin by clock
# A register's latency is that of the rising transition at its clock pin,
# which is the active one of every register here: falling-edge registers
# take an inverted clock. SRAM clock pins are counted apart.
set handle [open $out_file w]
puts $handle "parasitics $parasitics"
set register_count 0
foreach pin [all_registers -clock_pins] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  set kind register
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set kind macro
  }
  dict for {clock arrivals} [pin_arrivals $pin] {
    if {![dict exists $arrivals rise]} {
      continue
    }
    set latency [lindex [dict get $arrivals rise] 1]
    set phase [min_phase $clock $arrivals]
    puts $handle "$kind $clock [get_full_name $pin] [format %.4f $latency] $phase"
    incr register_count
  }
}
puts "clock report: $register_count register clock pins timed"

# Report the phase at the clock switch output
set switch_pin [get_pins u_clock_switch.u_cclk_or.u_cell/X]
dict for {clock arrivals} [pin_arrivals $switch_pin] {
  set phase [min_phase $clock $arrivals]
  if {$phase ne ""} {
    puts $handle "switch $clock [get_full_name $switch_pin] [format %.4f [lindex [dict get $arrivals rise] 1]] [format %.4f $phase]"
  }
}
puts $handle "end"
close $handle
puts "clock report: wrote $out_file"
