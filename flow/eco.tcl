# Timing ECO on the routed ptd level
#
# One session repairs one mode at one corner on the extracted design:
# setup at the slow corner, hold at the fast one. The session extracts the
# routed database with the kit's rules, times it, and stops there if
# nothing misses. Otherwise it repairs, legalizes the new and resized
# cells only, drops the wires of every net whose pins changed or moved,
# and routes those nets again, globally and in detail.
#
# Environment: IN_ODB, OUT_ODB, STAGE_DIR, MODE, CORNER, SDC_FILE, and
# optionally SETUP_MARGIN and HOLD_MARGIN in ns.

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${mode}_$corner
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.1}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
set_thread_count $thread_count

read_kit $corner
read_db $::env(IN_ODB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Extract and time the routed design
# The parasitics are read ahead of the constraints, whose port budgets
# follow the clock arrivals, and the constraints are read with the tree
# built.
proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}
extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract

proc slack_line {label} {
  set line [format "%s %s setup WNS %.3f TNS %.3f  hold WNS %.3f TNS %.3f ns" $label \
    $::name [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  puts $line
  return $line
}
set before [slack_line before]
tee -file $stage_dir/eco_${name}_before.rpt -quiet \
  [list report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
    -group_path_count 20 -format end]

# Decide whether this session has work
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$corner eq "slow"} {
  set needed [expr {$setup_wns < 0.0}]
} else {
  set needed [expr {$hold_wns < 0.0}]
}
if {!$needed} {
  puts "eco $name: nothing misses, the database is passed on unchanged"
  write_db $::env(OUT_ODB)
  set handle [open $stage_dir/eco_$name.txt w]
  puts $handle "$before\neco $name: no change"
  close $handle
  exit
}

# Note each instance's place and master, and each net's pins
proc snapshot {} {
  set places [dict create]
  set pins [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}
lassign [snapshot] places_before pins_before

# Repair on the extracted parasitics
# Only new and resized cells may move: every other cell is locked while
# the rows are legalized, so that the routed wires stay where they are.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
global_route -start_incremental
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
} else {
  unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
  repair_timing -hold -hold_margin $hold_margin
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set old [dict get $places_before [$inst getName]]
    if {[lindex $old 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Drop the wires of the nets that changed
lassign [snapshot] places_after pins_after
set touched [dict create]
dict for {inst place} $places_after {
  if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne $place} {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {net pins} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set touched $net 1
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco $name: [expr {[llength [$block getInsts]] - [dict size $places_before]}] cells added, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $stage_dir/eco_${name}_congestion.rpt
detailed_route -output_drc $stage_dir/eco_${name}_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
  check_placement
  detailed_route -output_drc $stage_dir/eco_${name}_drc.rpt -verbose 1
}
global_connect
write_db $::env(OUT_ODB)

# Time the result on fresh parasitics
extract
set after [slack_line after]
set drc_count 0
if {[file exists $stage_dir/eco_${name}_drc.rpt]} {
  set handle [open $stage_dir/eco_${name}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $stage_dir/eco_$name.txt w]
puts $handle "$before\n$after\neco $name: $rerouted nets routed again, $drc_count router violations, [check_antennas] antenna nets"
close $handle
