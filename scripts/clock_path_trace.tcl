# Rising and falling clock latencies along the clock path of register pins
#
# For each pin in REGS (register clock pins, names as in the netlist), walks
# from the pin to the source port through each net's driver and the
# driver's first input on the clock path, and prints the late rising and
# falling latency (ns, from the source edge, 5% derate as the SDC sets it)
# at every pin, for the CCLK and clk_live clocks. Used to find where a CCLK
# sink's falls and rises part (the phase).
#
# Environment: ODB, SPEF, CORNER (slow, typical or fast), REGS, optionally
# MODE (default live) and THREADS.
# usage: openroad -no_init -exit scripts/clock_path_trace.tcl

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/typical.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "live"}]
set_thread_count $thread_count
if {$corner eq "typical"} {
  read_kit_typical
} else {
  read_kit $corner
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)
read_sdc [file dirname [info script]]/../constraints/ptd_$mode.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latest rising and falling latency at a pin, over the CCLK and clk_live tags
proc rise_fall {pin} {
  set result {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set best ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      if {$clock ne "cclk" && $clock ne "clk_live" && $clock ne "clk_mem"} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1.0e9}]
      if {$best eq "" || $latency > $best} {
        set best $latency
      }
    }
    $paths finish
    lappend result $best
  }
  return $result
}

proc print_pin {pin} {
  lassign [rise_fall $pin] rise fall
  set inst [$pin instance]
  set master [expr {$inst eq "NULL" ? "port" : [get_property $inst ref_name]}]
  if {$rise eq "" || $fall eq ""} {
    puts [format "%-60s %-18s no clock arrival" [get_full_name $pin] $master]
    return
  }
  puts [format "%-60s %-18s rise %.4f fall %.4f rise-fall %+.4f" [get_full_name $pin] $master \
    $rise $fall [expr {$rise - $fall}]]
}

puts "clock path trace: $mode mode, $corner corner"
foreach name $::env(REGS) {
  set pin [get_pins $name]
  puts "== $name"
  for {set depth 0} {$depth < 60} {incr depth} {
    print_pin $pin
    set net [$pin net]
    if {$net eq "NULL"} {
      break
    }
    set driver [lindex [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction==output"] 0]
    if {$driver eq ""} {
      break
    }
    print_pin $driver
    set next ""
    foreach input [get_pins -of_objects [$driver instance] -filter "direction==input"] {
      if {[lindex [rise_fall $input] 0] ne ""} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
}
