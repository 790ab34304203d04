# Even the CCLK phase at the typical corner
#
# The tree stage and the ECO sessions even each CCLK sink's rising and
# falling latencies at the slow corner only. On the fifth pass the clock
# report, run at the typical corner too, read a CCLK phase of 4.198 ns at
# 302 registers of the byte queue (live mode, nominal RC), against the
# specification's 4.2 ns minimum: half of 8.474 ns leaves 37 ps, and the
# falls of that tap came 39 ps after its rises (27 ps of them from the clock
# switch cells, 12 ps from the tap's tree). At the slow corner the same
# registers read 4.217 ns and at the fast corner 4.220 ns.
#
# An sg13g2_buf_1 pad in place of an sg13g2_buf_2 moves a tap's falls about
# 3.6 ps earlier against its rises at the typical corner, with its latency
# within 3 ps. Trials on the fifth pass's final database (timed again with
# the routed parasitics, pads swapped in place) gave the byte queue 4.204,
# 4.207 and 4.210 ns at the typical corner with one, two and three of its
# three tap pads changed, and 4.218 ns at the slow and 4.224 ns at the fast
# corner with two.
#
# This session times live mode at the typical corner on the extracted
# routed design (nominal RC). For each CCLK tap (clock_cclk_tap_*) whose
# lowest phase over its sinks, registers and SRAM clock pins, is under
# phase_floor and whose falls come after its rises, it changes the tap's
# buf_2 pads to buf_1, from the tap outward, one at a time, until the tap's
# phase reaches phase_target. A change that lowers the tap's phase is taken
# back and ends that tap. The pads keep their places (a buf_1 fits in a
# buf_2's site), and their two nets are routed again. The clock report
# judges the result at every corner.
#
# Environment: IN_ODB, OUT_ODB, STAGE_DIR, SDC_FILE, and optionally RUN.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/typical.tcl
source [file dirname [info script]]/clock_tree.tcl
set stage_dir $::env(STAGE_DIR)
set name [expr {[info exists ::env(RUN)] ? $::env(RUN) : "phase_live_typical"}]
set phase_limit 4.2
set phase_floor 4.202
set phase_target 4.206
set_thread_count $thread_count

read_kit_typical
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Extract with the kit's rules: the nominal RC corner, with the typical one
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
set spef [extract $::env(IN_ODB) before]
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
set period [expr {[[sta::find_clock cclk] period] * 1.0e9}]

# Lowest phase over a tap's sinks, and the fall less the rise at that sink
proc tap_phase {sinks} {
  global period
  sta::worst_slack_cmd max
  set lowest ""
  set skew 0.0
  foreach sink $sinks {
    set latency [pin_latency $sink cclk]
    if {$latency eq ""} {
      continue
    }
    lassign $latency rise fall
    set phase [expr {$period / 2.0 - abs($fall - $rise)}]
    if {$lowest eq "" || $phase < $lowest} {
      set lowest $phase
      set skew [expr {$fall - $rise}]
    }
  }
  if {$lowest eq ""} {
    error "no CCLK latency at the sinks of a tap"
  }
  return [list $lowest $skew]
}

# A tap's pads, from the tap outward
# Each drives the next alone (antenna diodes aside).
proc tap_pads {tap_inst} {
  set pads {}
  set pin [$tap_inst findITerm A]
  while {1} {
    set driver [net_driver [$pin getNet]]
    if {![string match clock_pad_* [$driver getName]]} {
      break
    }
    set loads 0
    foreach iterm [net_loads [$pin getNet]] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend pads $driver
    set pin [$driver findITerm A]
  }
  return $pads
}

set buf_1 [[ord::get_db] findMaster sg13g2_buf_1]
set buf_2 [[ord::get_db] findMaster sg13g2_buf_2]
set changed {}
set changed_taps {}
set report {}
foreach tap_inst [$block getInsts] {
  if {![regexp {^clock_cclk_tap_(.*)$} [$tap_inst getName] -> tap]} {
    continue
  }
  set sinks [tree_sinks [[$tap_inst findITerm X] getNet]]
  lassign [tap_phase $sinks] phase skew
  set line [format "%s: tap %-32s %4d sinks  phase %.4f ns  fall-rise %+5.1f ps" $name $tap \
    [llength $sinks] $phase [expr {$skew * 1000}]]
  if {$phase >= $phase_floor || $skew <= 0} {
    puts $line
    continue
  }
  foreach pad [tap_pads $tap_inst] {
    if {[[$pad getMaster] getName] ne "sg13g2_buf_2"} {
      continue
    }
    $pad swapMaster $buf_1
    lassign [tap_phase $sinks] new_phase new_skew
    if {$new_phase < $phase} {
      $pad swapMaster $buf_2
      sta::worst_slack_cmd max
      append line [format ", %s to buf_1 gave %.4f ns, taken back" [$pad getName] $new_phase]
      break
    }
    set phase $new_phase
    lappend changed $pad
    if {[lsearch -exact $changed_taps $tap_inst] < 0} {
      lappend changed_taps $tap_inst
    }
    append line [format ", %s to buf_1: %.4f ns" [$pad getName] $phase]
    if {$phase >= $phase_target} {
      break
    }
  }
  if {$phase < $phase_limit} {
    append line " (still under the limit)"
  }
  puts $line
  lappend report $line
}
puts [format "%s: %d pads changed to sg13g2_buf_1" $name [llength $changed]]

# Route the changed pads' nets again
# A buf_1 stands in the site of the buf_2 it replaces, so no cell moves.
check_placement
set touched {}
foreach pad $changed {
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
set drc_count 0
if {[llength $touched] > 0} {
  global_route -start_incremental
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
  if {[file exists $stage_dir/${name}_drc.rpt]} {
    set handle [open $stage_dir/${name}_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
}
global_connect
write_db $::env(OUT_ODB)

# Time the result on fresh parasitics
read_spef [extract $::env(OUT_ODB) after]
set after [slack_line after]
set routed {}
foreach tap_inst $changed_taps {
  lassign [tap_phase [tree_sinks [[$tap_inst findITerm X] getNet]]] phase skew
  lappend routed [format "%s: tap %s routed again: phase %.4f ns  fall-rise %+5.1f ps" $name \
    [string range [$tap_inst getName] 15 end] $phase [expr {$skew * 1000}]]
}
set handle [open $stage_dir/$name.txt w]
puts $handle "$before\n$after"
foreach line [concat $report $routed] {
  puts $handle $line
}
puts $handle "$name: [llength $changed] pads changed to sg13g2_buf_1, [llength $touched] nets routed again,\
  $drc_count router violations, [check_antennas] antenna nets"
close $handle
