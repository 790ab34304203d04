# Useful skew on the last CCLK setup misses of the ECO's database
#
# The ECO pads only the CCLK sinks that come more than the clock window
# ahead of the latest sink, so a path from a late leaf to an early one
# loses up to the window. On the fourth pass's ECO database, sign-off's
# maximum RC read -0.060 ns of setup (live, slow) from walker 0's pc[1],
# clocked at 2.843 ns, to cache 0's miss_line[14], clocked at 2.491 ns,
# and three more cache miss_line registers within 0.06 ns; repair_timing
# had reached its end on them. At the nominal extraction, which the ECO
# reads, those paths kept over 0.15 ns: the session therefore times the
# extraction with its capacitance scaled to sign-off's maximum RC (1.12),
# and delays the clock of each CCLK register whose setup slack is under
# skew_slack there by one or two pads in front of its own clock pin (as
# many as bring the slack to skew_slack), where:
# - its clock, late, with its pads stays at or under insertion_cap, so
#   that the insertion delay stays within its limit (see below);
# - its own hold slack at the slow corner exceeds hold_floor;
# - the paths that start at it keep setup_floor of setup slack after the
#   pad.
# The session then repairs setup to repair_margin on the same parasitics,
# legalizes the new and resized cells, routes their nets and extracts the
# result, as the ECO sessions do; the fast sessions after it repair hold.
#
# Environment: IN_ODB, OUT_ODB, STAGE_DIR, SDC_FILE, and optionally RUN.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set stage_dir $::env(STAGE_DIR)
set name [expr {[info exists ::env(RUN)] ? $::env(RUN) : "skew_live_slow"}]
set skew_slack 0.10
set hold_floor 0.30
set setup_floor 0.30
set eco_pad_delay 0.105
set repair_margin 0.05

# Keep the padded clocks under the insertion limit
# A pad's delay is eco_pad_delay at the nominal extraction, but at the
# maximum RC that this session times, with the pad's wire and load, two
# pads in front of cache 0's miss_line[10] moved its clock from 2.687 to
# 3.028 ns (release run rel17): 0.17 ns a pad. The room for pads is
# therefore counted at pad_delay_late a pad, up to insertion_cap, 0.05 ns
# under the CCLK insertion limit of 3.0 ns (PTD specification, Insertion
# delay). Held to the latest sink as well, the room left most misses
# unpadded in release run rel18, whose latest sink read 2.821 ns, and
# setup at -0.225 ns after the first session, so a padded register may
# become the latest sink, within the cap.
set pad_delay_late 0.17
set insertion_cap 2.95
set_thread_count $thread_count

read_kit slow
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Extract and time the routed design, as the ECO sessions do
set flow_dir [file dirname [info script]]
proc extract {odb label} {
  set dir $::stage_dir/parasitics_${::name}_$label
  file mkdir $dir
  if {[catch {exec env ODB=$odb SPEF=$dir/ptd.spef THREADS=$::thread_count \
    openroad -no_init -exit $::flow_dir/extract.tcl >& $dir/parasitics.log}]
    || ![file exists $dir/ptd.spef]} {
    error "extraction of $odb failed, see $dir/parasitics.log"
  }
  return $dir/ptd.spef
}
if {[file tail $::env(IN_ODB)] ne "ptd.odb" || [file tail $::env(OUT_ODB)] ne "ptd.odb"} {
  error "IN_ODB and OUT_ODB must each be a ptd.odb in a folder of its own"
}
set nominal_spef [extract $::env(IN_ODB) before]
set rc_max_scale 1.12
proc scale_spef {nominal scale} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set scaled [file rootname $nominal]_rcmax.spef
  set handle [open $scaled w]
  puts -nonewline $handle [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
  close $handle
  return $scaled
}
set spef [scale_spef $nominal_spef $rc_max_scale]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
proc slack_line {label} {
  set line [format "%s %s setup WNS %.3f TNS %.3f  hold WNS %.3f TNS %.3f ns" $label \
    $::name [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  puts $line
  return $line
}
set before [slack_line before]
tee -file $stage_dir/${name}_before.rpt -quiet \
  [list report_checks -path_delay max -group_path_count 20 -format end]

# Choose the registers
# The endpoints are all read before any pad goes in: reading path ends
# after an insertion crashed OpenROAD in an ECO trial (Path::vertex).
lassign [cclk_leaves [$block findNet cclk]] leaves macros
set latest [tcl::mathfunc::max {*}[lmap figures [dict values $leaves] {lindex $figures 0}]]
puts [format "%s: latest CCLK sink %.3f ns, padded clocks held to %.3f ns" $name $latest $insertion_cap]
set latest $insertion_cap
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $skew_slack] {
  lappend candidates [list [get_property $path endpoint] [get_property $path slack]]
}
set chosen {}
foreach entry $candidates {
  lassign $entry pin slack
  set pin_name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set clock_iterm [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    puts [format "%s: %s (%.3f ns) is not a register's data pin, left" $name $pin_name $slack]
    continue
  }
  set clock_name "[$inst getName]/CLK"
  set latency [pin_latency $clock_name cclk]
  if {$latency eq ""} {
    puts [format "%s: %s (%.3f ns) is not clocked by CCLK, left" $name $pin_name $slack]
    continue
  }
  set arrival [lindex $latency 0]
  set hold [get_property $pin slack_min]
  set outgoing 1e9
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set value [get_property $output slack_max]
    if {[string is double -strict $value]} {
      set outgoing [expr {min($outgoing, $value)}]
    }
  }
  set count [expr {min(2, max(1, int(ceil(($skew_slack - $slack) / $eco_pad_delay))))}]
  set room [expr {int(floor(($latest - $arrival) / $pad_delay_late))}]
  set count [expr {min($count, $room)}]
  if {$count < 1} {
    puts [format "%s: %s (%.3f ns) is clocked at %.3f ns, less than a pad under the cap of %.3f ns, left" \
      $name $pin_name $slack $arrival $latest]
    continue
  }
  if {![string is double -strict $hold] || $hold < $hold_floor || $outgoing < $setup_floor + $count * $eco_pad_delay} {
    puts [format "%s: %s (%.3f ns) keeps %s ns of hold and %.3f ns of setup downstream, left" \
      $name $pin_name $slack $hold $outgoing]
    continue
  }
  if {[lsearch -exact [lmap item $chosen {lindex $item 0}] [$inst getName]] >= 0} {
    continue
  }
  lappend chosen [list [$inst getName] $pin_name $slack $arrival $count]
}

# Note each instance's place and master, and each net's pins
# The same record as the ECO sessions keep, to find what to route again.
proc snapshot {} {
  set places [dict create]
  set pins [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# Pad each chosen register's clock pin
lassign [snapshot] places_before pins_before
global_route -start_incremental
set leaf_pad_prefix eco_skew_pad_$name
foreach item $chosen {
  lassign $item inst_name pin_name slack arrival count
  set inst [$block findInst $inst_name]
  pad_pin [$inst findITerm CLK] $count $inst
  puts [format "%s: %s (%.3f ns, clocked at %.3f ns): %d pads in front of its clock pin" \
    $name $pin_name $slack $arrival $count]
}
puts [format "%s: %d of %d endpoints under %.2f ns padded, clocks held to %.3f ns" $name \
  [llength $chosen] [llength $candidates] $skew_slack $latest]

# Repair what setup the pads leave, on the maximum RC
# A pad gives its register less than its own delay where the reroute
# moves the data path: on the fourth pass's ECO database cache 0's
# miss_line[14] went from -0.060 to -0.022 ns with one pad, its clock then
# too near the latest sink for a second.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
if {[sta::worst_slack_cmd max] * 1e9 < $repair_margin} {
  if {[catch {repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -skip_buffer_removal} message]} {
    puts "$name: setup repair stopped ($message); again without buffering"
    repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -skip_buffer_removal \
      -skip_buffering -skip_gate_cloning
  }
}
puts [format "%s: setup WNS %.3f ns after the pads and the repair, with the new nets unrouted" $name \
  [expr {[sta::worst_slack_cmd max] * 1e9}]]

# Legalize the new and resized cells only and route their nets
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $places_before [$inst getName]] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Legalize again with every cell free where the locked cells leave no room
# On trial t16 four new cells found no site among the locked cells of the
# channel between cache 0's SRAMs. The cells that this moves have their
# nets routed again below, as the new cells do.
if {[catch {detailed_placement} message]} {
  puts "$name: legalization with the old cells locked failed ($message); again with every cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
lassign [snapshot] places_after pins_after
set touched [dict create]
dict for {inst place} $places_after {
  if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne $place} {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
set touched [lmap net_name [dict keys $touched] {$block findNet $net_name}]
set touched [lsearch -all -inline -not -exact $touched NULL]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$name: [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/${name}_congestion.rpt
detailed_route -output_drc $stage_dir/${name}_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
  check_placement
  detailed_route -output_drc $stage_dir/${name}_drc.rpt -verbose 1
}
global_connect
write_db $::env(OUT_ODB)

# Time the result on fresh parasitics
read_spef [scale_spef [extract $::env(OUT_ODB) after] $rc_max_scale]
set after [slack_line after]
set drc_count 0
if {[file exists $stage_dir/${name}_drc.rpt]} {
  set handle [open $stage_dir/${name}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $stage_dir/$name.txt w]
puts $handle "$before\n$after\n$name: [llength $chosen] registers padded, [llength $touched] nets routed again,\
  $drc_count router violations, [check_antennas] antenna nets"
close $handle
