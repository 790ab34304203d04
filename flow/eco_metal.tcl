# Metal-only change of the final database from an ECO description file
#
# A change after tape-out may use the spare cells that the base layers
# already hold (PTD specification, Floorplan, Spare cells), and may change
# only the metal and via masks. This stage reads the final database and a
# description file, moves pins from net to net as the file says, and routes
# the touched nets again incrementally on the flow's routing layers, Metal2
# to Metal5 with the pins reached on Metal1, and their vias. It adds,
# removes, moves and resizes no cell and adds no antenna diode, and it
# stops if anything of the kind has happened by the end; the fill cells
# stay as the finish stage placed them. scripts/compare_base_layers.py then
# compares the GDS layer by layer below Metal1.
#
# Description file, one command a line, # starts a comment:
#   net NAME               make a new net
#   connect INST PIN NET   move the pin from its net, if any, onto NET, a
#                          signal or clock net
#   disconnect INST PIN    leave the pin open
# A spare cell that a command touches loses its dont-touch mark, since it
# is now in use; it keeps its fixed place. Tie nets keep theirs.
#
# Environment: IN_ODB, ECO_FILE (one description file or several, applied
# in order), STAGE_DIR, OUT_ODB.

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count
set start [clock seconds]

read_kit slow
read_db $::env(IN_ODB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Note every cell's master, place, orientation and status
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Read the descriptions
# ECO_FILE names one description file or several, applied in order.
set commands {}
foreach eco_file $::env(ECO_FILE) {
  set handle [open $eco_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set number 0
  set file_commands 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      net { set count 2 }
      connect { set count 4 }
      disconnect { set count 3 }
      default { error "$eco_file:$number: unknown command [lindex $words 0]" }
    }
    if {[llength $words] != $count} {
      error "$eco_file:$number: [lindex $words 0] takes [expr {$count - 1}] names"
    }
    lappend commands [list "$eco_file:$number" {*}$words]
    incr file_commands
  }
  if {$file_commands == 0} {
    error "$eco_file holds no command"
  }
}

# Apply it
# Every net that gains or loses a pin is routed again: a wire left on a net
# that lost a pin would still run to that pin.
proc find_pin {number inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$number: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$number: $inst_name has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$number: $inst_name/$pin_name is a supply pin"
  }
  if {[string match spare_* $inst_name] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "spare cell $inst_name taken into use"
  }
  return $iterm
}
# Move a pin off its net, or onto one
# The spare stage marks the tie nets dont-touch, which odb enforces on
# every connection; the mark is lifted for the move and put back.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  foreach marked [list $old $net] {
    if {$marked ne "NULL" && [$marked isDoNotTouch]} {
      $marked setDoNotTouch 0
      lappend ::remark $marked
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach marked $::remark {
    $marked setDoNotTouch 1
  }
  set ::remark {}
}
set remark {}
global_route -start_incremental
set touched {}
foreach command $commands {
  set number [lindex $command 0]
  switch -- [lindex $command 1] {
    net {
      set name [lindex $command 2]
      if {[$block findNet $name] ne "NULL"} {
        error "$number: net $name exists"
      }
      odb::dbNet_create $block $name
      puts "net $name made"
    }
    connect {
      lassign [lrange $command 2 end] inst_name pin_name net_name
      set iterm [find_pin $number $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "$number: no net $net_name"
      }
      # A spare flip-flop's clock pin goes onto a leaf net of its domain's
      # tree (PTD specification, Floorplan, Spare cells), so clock nets are
      # allowed; supply and other special nets are not.
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        error "$number: $net_name is a [$net getSigType] net"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched [$old getName]
      }
      move_pin $iterm $net
      lappend touched $net_name
      puts "$inst_name/$pin_name from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
    }
    disconnect {
      lassign [lrange $command 2 end] inst_name pin_name
      set iterm [find_pin $number $inst_name $pin_name]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "$number: $inst_name/$pin_name is open already"
      }
      lappend touched [$old getName]
      move_pin $iterm NULL
      puts "$inst_name/$pin_name left open, off [$old getName]"
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers + [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 0} {
    error "net $name is left without a driver"
  }
  if {$drivers > 1} {
    error "net $name is left with $drivers drivers"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $touched] nets to route again: [join $touched]"
set clock_nets {}
foreach name $touched {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
}

# Route the touched nets
# The global router restores the other nets from their detailed wires, and
# the detailed router leaves routed nets as they are.
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set handle [open $stage_dir/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_nets [check_antennas]

# Hold the base layers
set cells_after [cell_snapshot]
set changed {}
dict for {name figures} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne $figures} {
    lappend changed "$name changed: [dict get $cells_before $name] -> $figures"
  }
}
dict for {name figures} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  }
}

set seconds [expr {[clock seconds] - $start}]
set handle [open $stage_dir/eco.txt w]
puts $handle "eco description: [join $::env(ECO_FILE) {, }], [llength $commands] commands"
puts $handle "nets routed again: [llength $touched] ([join $touched])"
puts $handle "clock nets among them: [llength $clock_nets][expr {[llength $clock_nets] ? " ([join $clock_nets]); run the clock report on the change" : ""}]"
puts $handle "router violations: $drc_count"
puts $handle "antenna nets: $antenna_nets"
puts $handle "cells added, removed, moved or resized: [llength $changed]"
puts $handle "run time: $seconds s (THREADS=$thread_count)"
close $handle
puts [exec cat $stage_dir/eco.txt]
if {[llength $changed] > 0} {
  error "the change touched the base layers: [join [lrange $changed 0 9] {; }]"
}
if {$drc_count > 0 || $antenna_nets > 0} {
  error "the metal-only change left $drc_count router violations and $antenna_nets antenna nets"
}
write_db $::env(OUT_ODB)
