# Timing ECO on the routed ptd level
#
# One session repairs one mode at one corner on the extracted design:
# setup and hold at the slow corner, hold at the fast one. The session extracts the
# routed database with the kit's rules, times it, and stops there if
# nothing misses. Otherwise it repairs, legalizes the new and resized
# cells only, drops the wires of every net whose pins changed or moved,
# and routes those nets again, globally and in detail.
#
# Environment: IN_ODB, OUT_ODB, STAGE_DIR, MODE, CORNER, SDC_FILE, and
# optionally RUN (the session's name in file names) and SETUP_MARGIN and
# HOLD_MARGIN in ns.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set name [expr {[info exists ::env(RUN)] ? $::env(RUN) : "${mode}_$corner"}]
# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast one times 0.88, where this stage reads the nominal
# extraction. On the first routed layout the worst setup path read 0.43 ns
# worse at sign-off than here, and hold 0.03 ns worse; the margins cover
# that.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.5}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.1}]
set fanout_limit 8
set_thread_count $thread_count

read_kit $corner
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Extract and time the routed design
# The parasitics are read ahead of the constraints, whose port budgets
# follow the clock arrivals, and the constraints are read with the tree
# built.
# The extraction runs in a session of its own and is read here as SPEF.
# extract_parasitics alone leaves the timer without wire parasitics (a
# first session so saw hold misses of 0.24 ns where the SPEF gives
# 0.08 ns), and it reorders the database's wires: a database written after
# it gave the detailed router non-orthogonal wires (DRT-1010).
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
set before_setup [sta::worst_slack_cmd max]
tee -file $stage_dir/eco_${name}_before.rpt -quiet \
  [list report_checks -path_delay max -group_path_count 20 -format end]
tee -file $stage_dir/eco_${name}_before.rpt -append -quiet \
  [list report_checks -path_delay min -group_path_count 20 -format end]

# List the macro input pins whose slew nears the macro's limit
# The SRAMs allow 0.595 ns of input slew at the slow corner. Sign-off
# reads the slow corner's slews on 1.12 times the extracted capacitance,
# so this stage buffers every SRAM input over 0.4 ns here.
set macro_slew_limit 0.4
proc slow_macro_inputs {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $::macro_slew_limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# List the macro outputs that drive near their capacitance limit
# The SRAMs' outputs allow 64 fF. In a trial on the first full pass's
# routed layout, two cache data outputs drove 63 and 60 fF (nominal) over
# 200 um to the walker, 71 and 67 fF at sign-off. An output is listed from
# 50 fF.
set macro_cap_limit 0.050
proc heavy_macro_outputs {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set sta_net [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {[$sta_net capacitance [sta::cmd_scene] max] * 1e12 > $::macro_cap_limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# List the cell outputs that drive near their capacitance limit
# Most of the kit's cells allow 300 fF. On the first full pass five cache
# registers drove 301 to 336 fF at sign-off over long nets to the refill
# engine, and repair_design left them. An output of a cell other than a
# buffer is listed when its net, as extracted, reaches 240 fF.
set drive_cap_limit 0.24
proc heavy_drivers {} {
  set_max_capacitance $::drive_cap_limit [current_design]
  set file $::stage_dir/eco_${::name}_capacitance.rpt
  report_check_types -max_capacitance -violators > $file
  set_max_capacitance 100 [current_design]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend found $iterm
  }
  return $found
}

# Decide whether this session has work
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set wide [wide_clock_buffers $block $fanout_limit]
# A slow session always repairs: sign-off reads slews, loads and setup there
# on 1.12 times the extracted capacitance, so the nominal figures leave
# nothing to judge by.
if {$corner eq "slow"} {
  set slow_inputs [slow_macro_inputs]
  set macro_outputs [heavy_macro_outputs]
  set heavy [heavy_drivers]
  puts "eco $name: [llength $wide] wide clock buffers, [llength $slow_inputs] macro inputs over\
    $macro_slew_limit ns, [llength $macro_outputs] macro outputs over [expr {$macro_cap_limit * 1000}] fF,\
    [llength $heavy] outputs over [expr {$drive_cap_limit * 1000}] fF"
  set needed 1
} else {
  set needed [expr {$hold_wns < $hold_margin}]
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
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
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
# Split each wide clock buffer into copies on the same input net
# The loads are sorted along x and dealt out in runs of at most eight, and
# each copy stands at the centre of its run. Copies in parallel keep the
# depth of the tree, so the leaves keep their arrival within a few ps.
if {$corner eq "slow"} {
  foreach inst $wide {
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [clock_buffer_loads $inst]
    set runs [load_runs $loads $fanout_limit]
    for {set run 1} {$run < [llength $runs]} {incr run} {
      set part [lindex $runs $run]
      set copy_name "[$inst getName]_copy_$run"
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${copy_name}_net]
      $net setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $net
    }
    puts "eco $name: split [$inst getName] ([llength $loads] loads) into [llength $runs]"
  }
}

# Balance the CCLK sinks into a window on the extracted routes
# The tree stage balanced the leaves on placement estimates. The session
# named in CLOCK_BALANCE measures every CCLK sink on the extracted routes
# and pads only the leaves whose earliest register comes more than
# clock_window ahead of the latest sink, up to that floor, and the SRAM
# clock pins that come more than sram_window ahead of it. The latest sink
# is the later of the latest CCLK sink and the latest clk_mem register,
# since replay times the two as one clock: on the third pass's routed
# database a clk_mem lockup latch came 0.10 ns after the latest CCLK
# register, and a first trial that left it out read 0.639 ns of CCLK and
# clk_mem skew in replay. No leaf is padded past the latest CCLK sink, so
# the sink that sets the insertion delay does not move. The third pass padded every leaf up to the latest register
# instead (1,489 pads): the latest sink then came at 3.160 ns against the
# 2.841 ns before the padding, over the specification's 3.0 ns.
#
# Each pad is an sg13g2_buf_2 or an sg13g2_buf_4, chosen to even the sink's
# rising and falling latencies: at the slow corner a buf_2 pad makes the
# fall about 5 ps later than the rise, and a buf_4 pad about 20 ps
# earlier. A sink whose latencies still differ by more than phase_skew
# after that has buf_2 pads in its own chain changed to buf_4, or buf_4
# pads to buf_2. In the third pass the SRAM clock pins' chains of up to
# eight buf_2 pads gave falls 91 ps after rises, a CCLK phase of 4.146 ns
# against the 4.2 ns minimum.
#
# A leaf that comes over half a pad after the 99th percentile of the
# leaves, and is fed by a pad of an earlier ECO session, first loses that
# pad: the first session of the third pass took a leaf of the refill
# engine, whose registers spread over 900 um, to 3.32 ns, 0.36 ns after
# every other leaf, where a buf_2 pad took over its registers because the
# routed net's antenna diodes made the leaf look as if it also drove the
# tree. Antenna diodes now count as no loads, so such a leaf is padded in
# front of its input.
set clock_window 0.30
set sram_window 0.40
set eco_pad_delay 0.105
set phase_skew 0.015
set pad_skew(sg13g2_buf_2) 0.005
set pad_skew(sg13g2_buf_4) -0.020
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}
proc clock_pad_of {driver} {
  if {[string match eco_clock_pad_* [$driver getName]]} {
    return $driver
  }
  set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set feeder [net_driver [$input getNet]]
  if {[string match eco_clock_pad_* [$feeder getName]]} {
    return $feeder
  }
  return ""
}

# Choose the master of the next pad from the skew it leaves
# skew is the sink's falling latency less its rising one, in ns.
proc next_pad_master {skew} {
  return [expr {$skew > 0 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
}

# Put pads in front of one input pin, at a cell; returns the skew left
proc eco_pad_pin {pin count at skew} {
  global leaf_pad_count leaf_pad_prefix pad_skew
  lassign [inst_xy $at] x y
  for {set index 0} {$index < $count} {incr index} {
    set master [next_pad_master $skew]
    set skew [expr {$skew + $pad_skew($master)}]
    set pad [split_net [$pin getNet] [list $pin] $master ${leaf_pad_prefix}_[incr leaf_pad_count] $x $y]
    set pin [$pad findITerm A]
  }
  return $skew
}

# Pad a leaf's registers; returns the skew left
# Where the leaf drives only registers, the pads go in front of its input;
# where it also drives the next level of the tree, a first pad takes over
# its registers.
proc eco_pad_leaf {driver registers count skew} {
  global leaf_pad_count leaf_pad_prefix pad_skew
  if {$count <= 0} {
    return $skew
  }
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  set loads {}
  foreach iterm [net_loads [$output getNet]] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == [llength $registers]} {
    set pin [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  } else {
    set master [next_pad_master $skew]
    set skew [expr {$skew + $pad_skew($master)}]
    set pad [split_net [$output getNet] $registers $master ${leaf_pad_prefix}_[incr leaf_pad_count] \
      {*}[centroid $registers]]
    set pin [$pad findITerm A]
    incr count -1
  }
  return [eco_pad_pin $pin $count $driver $skew]
}

# Even a sink's rising and falling latencies with the pads of its chain
# Walks up from the input pin of a leaf cell or an SRAM clock pin through
# the pads that feed it alone (tree-stage leaf pads and ECO pads), and
# changes buf_2 pads to buf_4 where the fall comes late, or buf_4 to buf_2
# where it comes early, until the difference is within phase_skew.
# Returns {skew changed}.
proc even_phase {pin skew} {
  global pad_skew phase_skew
  set changed 0
  while {abs($skew) > $phase_skew} {
    set driver [net_driver [$pin getNet]]
    set name [$driver getName]
    if {![string match clock_leaf_pad_* $name] && ![string match eco_clock_pad_* $name]} {
      break
    }
    set loads 0
    foreach iterm [net_loads [$pin getNet]] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
    set master [[$driver getMaster] getName]
    set want [expr {$skew > 0 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    if {$master ne $want && [info exists pad_skew($master)]} {
      $driver swapMaster [[ord::get_db] findMaster $want]
      set skew [expr {$skew - $pad_skew($master) + $pad_skew($want)}]
      incr changed
    }
    set pin [$driver findITerm A]
  }
  return [list $skew $changed]
}

# Collect the CCLK sinks by leaf
# Returns {leaves macros}: leaves maps each leaf cell to {earliest latest
# skew registers}, with the skew of its worst register, and macros each
# SRAM clock pin to {arrival skew}.
proc cclk_sinks {net} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  set macros [dict create]
  foreach sink [tree_sinks $net] {
    set latency [pin_latency $sink cclk]
    if {$latency eq ""} {
      continue
    }
    lassign $latency rise fall
    set skew [expr {$fall - $rise}]
    set iterm [sink_iterm $sink]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set macros $iterm [list $rise $skew]
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {[dict exists $leaves $driver]} {
      lassign [dict get $leaves $driver] earliest latest worst registers
      if {abs($skew) > abs($worst)} {
        set worst $skew
      }
      dict set leaves $driver [list [expr {min($earliest, $rise)}] [expr {max($latest, $rise)}] $worst \
        [lappend registers $iterm]]
    } else {
      dict set leaves $driver [list $rise $rise $skew [list $iterm]]
    }
  }
  return [list $leaves $macros]
}

# Name the clock pins of registers, latches and SRAMs
# The balances count these, as the project's clock report does, and not
# the clock switch's own gates. Names are the database's, as tree_sinks
# gives them.
proc register_clock_pins {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }
  return $found
}

# Find the latest clk_mem register below the clk_mem tree's root
# In replay mode CCLK and clk_mem are timed as one clock, and the skew over
# their sinks together is held to the same 0.6 ns.
proc latest_clk_mem_sink {} {
  global block
  set registers [register_clock_pins]
  set latest ""
  foreach sink [tree_sinks [[[$block findInst u_clk_mem_mux.u_cell] findITerm X] getNet]] {
    if {![dict exists $registers $sink]} {
      continue
    }
    set latency [pin_latency $sink clk_mem]
    if {$latency ne "" && ($latest eq "" || [lindex $latency 0] > $latest)} {
      set latest [lindex $latency 0]
    }
  }
  if {$latest eq ""} {
    error "no clk_mem register below u_clk_mem_mux.u_cell"
  }
  return $latest
}

set clock_pads 0
set clock_pads_removed 0
set clock_pads_changed 0
if {$mode eq "live" && $corner eq "slow" && [info exists ::env(CLOCK_BALANCE)] && $name in $::env(CLOCK_BALANCE)} {
  set leaf_pad_prefix eco_clock_pad_$name
  lassign [cclk_sinks [$block findNet cclk]] leaves macros
  set arrivals [lsort -real [lmap figures [dict values $leaves] {lindex $figures 1}]]
  set usual [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
  foreach driver [dict keys $leaves] {
    if {[lindex [dict get $leaves $driver] 1] > $usual + $eco_pad_delay / 2} {
      set pad [clock_pad_of $driver]
      if {$pad ne ""} {
        remove_pad $pad
        incr clock_pads_removed
        dict unset leaves $driver
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap figures [dict values $leaves] {lindex $figures 0}] \
    {*}[lmap figures [dict values $macros] {lindex $figures 0}]]
  set latest [tcl::mathfunc::max {*}[lmap figures [dict values $leaves] {lindex $figures 1}] \
    {*}[lmap figures [dict values $macros] {lindex $figures 0}]]
  set memory_latest [latest_clk_mem_sink]
  set floor [expr {max($latest, $memory_latest) - $clock_window}]
  set sram_floor [expr {max($latest, $memory_latest) - $sram_window}]
  set padded_leaves 0
  dict for {driver figures} $leaves {
    lassign $figures first last skew registers
    set count [expr {int(ceil(($floor - $first) / $eco_pad_delay - 0.2))}]
    while {$count > 0 && $last + $count * $eco_pad_delay > $latest} {
      incr count -1
    }
    set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$count > 0} {
      set skew [eco_pad_leaf $driver $registers $count $skew]
      incr clock_pads $count
      incr padded_leaves
    }
    lassign [even_phase $input $skew] skew changed
    incr clock_pads_changed $changed
  }
  set padded_pins 0
  dict for {input figures} $macros {
    lassign $figures arrival skew
    set count [expr {int(ceil(($sram_floor - $arrival) / $eco_pad_delay - 0.2))}]
    while {$count > 0 && $arrival + $count * $eco_pad_delay > $latest - $eco_pad_delay} {
      incr count -1
    }
    if {$count > 0} {
      set skew [eco_pad_pin $input $count [net_driver [$input getNet]] $skew]
      incr clock_pads $count
      incr padded_pins
    }
    lassign [even_phase $input $skew] skew changed
    incr clock_pads_changed $changed
  }
  puts [format "eco %s: CCLK sinks %.3f to %.3f ns, latest clk_mem register %.3f ns, %d clock pads taken off, floor %.3f ns (SRAM clock pins %.3f ns)" \
    $name $earliest $latest $memory_latest $clock_pads_removed $floor $sram_floor]
  puts [format "eco %s: %d clock pads on %d leaves and %d SRAM clock pins, %d pads changed for the phase" \
    $name $clock_pads $padded_leaves $padded_pins $clock_pads_changed]
  lassign [cclk_sinks [$block findNet cclk]] leaves macros
  set values [concat [lmap figures [dict values $leaves] {lindex $figures 0}] \
    [lmap figures [dict values $leaves] {lindex $figures 1}] [lmap figures [dict values $macros] {lindex $figures 0}]]
  set skews [concat [lmap figures [dict values $leaves] {expr {abs([lindex $figures 2])}}] \
    [lmap figures [dict values $macros] {expr {abs([lindex $figures 1])}}]]
  puts [format "eco %s: CCLK sinks with the new pads, whose nets have no wire parasitics yet: %.3f to %.3f ns, largest rise and fall difference %.3f ns" \
    $name [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$skews]]
}

# Balance the sclk trees against each other in shift mode
# sclk reaches CCLK through the live leg's test mux, and the clk_mem and
# hclk trees through a test mux at each root, whose sclk branches the tree
# stage padded to the CCLK mean on placement estimates. The sign-off skew
# over every tree spans every sink of the three, SRAM clock pins included:
# in the third pass the hclk tree's record FIFO read port came 1.0 ns
# ahead of the latest CCLK register (slow), after the ECO moved CCLK. The
# shift session named in SCLK_BALANCE measures each tree's earliest and
# latest sink on the extracted routes and adds pads to, or takes the tree
# stage's pads off, each branch, so that the span over all three is
# smallest.
if {$mode eq "shift" && [info exists ::env(SCLK_BALANCE)] && $name in $::env(SCLK_BALANCE)} {
  set register_pins [register_clock_pins]
  proc sclk_span {root_pin} {
    global register_pins
    set values {}
    foreach sink [tree_sinks [$root_pin getNet]] {
      if {![dict exists $register_pins $sink]} {
        continue
      }
      set latency [pin_latency $sink sclk]
      if {$latency ne ""} {
        lappend values [lindex $latency 0]
      }
    }
    if {[llength $values] == 0} {
      error "no sclk sink below [[$root_pin getInst] getName]"
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  sta::worst_slack_cmd max
  set cclk_span [sclk_span [[$block findInst u_clock_switch.u_cclk_or.u_cell] findITerm X]]
  set spans [dict create]
  set pads [dict create]
  foreach {tree mux} {clk_mem u_clk_mem_mux.u_cell hclk u_hclk_mux.u_cell} {
    set input [[$block findInst $mux] findITerm A1]
    dict set spans $tree [sclk_span [[$block findInst $mux] findITerm X]]
    set chain {}
    set pin $input
    while {[string match clock_pad_sclk_* [[net_driver [$pin getNet]] getName]]
           || [string match eco_sclk_pad_* [[net_driver [$pin getNet]] getName]]} {
      set pad [net_driver [$pin getNet]]
      lappend chain $pad
      set pin [$pad findITerm A]
    }
    dict set pads $tree $chain
  }
  proc span_with {cclk_span spans shifts} {
    lassign $cclk_span low high
    dict for {tree span} $spans {
      lassign $span first last
      set shift [dict get $shifts $tree]
      set low [expr {min($low, $first + $shift)}]
      set high [expr {max($high, $last + $shift)}]
    }
    return [expr {$high - $low}]
  }
  set best ""
  set best_counts {}
  for {set mem [expr {-[llength [dict get $pads clk_mem]]}]} {$mem <= 12} {incr mem} {
    for {set h [expr {-[llength [dict get $pads hclk]]}]} {$h <= 12} {incr h} {
      set span [span_with $cclk_span $spans [dict create clk_mem [expr {$mem * $eco_pad_delay}] \
        hclk [expr {$h * $eco_pad_delay}]]]
      if {$best eq "" || $span < $best - 0.001 || (abs($span - $best) <= 0.001 && abs($mem) + abs($h) < \
          abs([lindex $best_counts 0]) + abs([lindex $best_counts 1]))} {
        set best $span
        set best_counts [list $mem $h]
      }
    }
  }
  puts [format "eco %s: sclk sinks: CCLK %.3f to %.3f ns, clk_mem %.3f to %.3f ns, hclk %.3f to %.3f ns, span %.3f ns" \
    $name {*}$cclk_span {*}[dict get $spans clk_mem] {*}[dict get $spans hclk] \
    [span_with $cclk_span $spans [dict create clk_mem 0 hclk 0]]]
  set pad_index 0
  foreach tree {clk_mem hclk} count $best_counts {
    set mux [expr {$tree eq "clk_mem" ? "u_clk_mem_mux.u_cell" : "u_hclk_mux.u_cell"}]
    set input [[$block findInst $mux] findITerm A1]
    if {$count < 0} {
      foreach pad [lrange [dict get $pads $tree] 0 [expr {-$count - 1}]] {
        remove_pad $pad
      }
    }
    lassign [inst_xy [$block findInst $mux]] x y
    for {set index 0} {$index < $count} {incr index} {
      set pad [split_net [$input getNet] [list $input] sg13g2_buf_2 eco_sclk_pad_${name}_[incr pad_index] $x $y]
      set input [$pad findITerm A]
    }
    puts [format "eco %s: sclk branch to %s: %+d pads" $name $tree $count]
  }
  puts [format "eco %s: sclk span over every tree expected %.3f ns" $name $best]
}


# Buffer the slow macro inputs at their pins and the heavy outputs at
# their drivers
# Each macro input, and each heavy macro output, gets a buffer in the
# channel in front of its pin, just outside the macro's 20 um halo, so that
# the long wire ends on, or starts from, a cell. The SRAMs' pins face
# 100 um channels with rows.
proc before_macro_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
    set y [expr {[$box yMax] + 22 * $::dbu}]
  } else {
    set y [expr {[$box yMin] - 26 * $::dbu}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
if {$corner eq "slow"} {
  set index 0
  foreach iterm $slow_inputs {
    incr index
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [before_macro_pin $iterm] -buffer_name eco_macro_input_$index -net_name eco_macro_input_${index}_net
  }
  set index 0
  foreach iterm $macro_outputs {
    incr index
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
      -location [before_macro_pin $iterm] -buffer_name eco_macro_output_$index -net_name eco_macro_output_${index}_net
  }
  set index 0
  foreach iterm $heavy {
    lassign [$iterm getAvgXY] found x y
    incr index
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$index -net_name eco_drive_${index}_net
  }
  puts "eco $name: [llength $slow_inputs] macro input buffers, [llength $macro_outputs] macro output buffers,\
    [llength $heavy] drive buffers"
}

# Repair the design rules, then setup, at the slow corner; hold at both,
# since the SRAMs' data inputs need more hold at the slow corner than the
# registers give.
if {$corner eq "slow"} {
  repair_design -slew_margin 20 -cap_margin 20
  if {[sta::worst_slack_cmd max] * 1e9 < $setup_margin} {
    # Buffers stay: a later slow session must not take out the hold
    # buffers of a fast one. Where the rebuffering stops on a net whose
    # global route the router could not restore from its detailed wires
    # (RSZ-0074, seen in a trial of a slow session after two fast ones),
    # the repair runs again with sizing and pin swaps only.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
      puts "eco $name: setup repair stopped ($message); again without buffering"
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -skip_buffering -skip_gate_cloning
    }
  }
}
# Delay some hold endpoints at the pin
# Two kinds of endpoint are delayed by a delay cell in front of the pin
# alone, which delays no other path. A register loaded from an input port
# through buffers only: hold repair delays the port's net instead, ahead of
# all its fanout (on the first full pass, 0.61 ns at the slow corner on
# reg_addr[2] for the hold of one address register, which took the
# register port's read data paths to -0.17 ns at sign-off; a trial of the
# scaled setup below put it there again). A scan data pin: its register's
# output often feeds a long functional path too, whose setup the repair
# keeps, and the short scan path stays under the margin (a trial left
# walker 3's slot_second[56] scan data pin at +0.03 ns at the fast
# corner). A pin is delayed only where its own setup slack exceeds 1 ns,
# read with the scaled delays at the fast corner. Up to three rounds.
# The pins are found in the database and timed one by one: the path ends
# of find_timing_paths, read after a buffer was inserted, crashed OpenROAD
# in a trial (Path::vertex).
set endpoint_setup_floor 1.0
proc port_fed_register_pins {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[$iterm getInst] getMaster]
          if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $iterm
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
proc scan_data_pins {} {
  set found {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}
proc delay_endpoints {} {
  set count 0
  set candidates [concat [port_fed_register_pins] [scan_data_pins]]
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach iterm $candidates {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $::hold_margin && [get_property $pin slack_max] > $::endpoint_setup_floor} {
        lappend pins [list $pin $iterm]
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach entry $pins {
      lassign $entry pin iterm
      lassign [$iterm getAvgXY] found x y
      incr ::endpoint_delays
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name eco_hold_pin_$::endpoint_delays -net_name eco_hold_pin_${::endpoint_delays}_net
      incr count
    }
  }
  return $count
}

# Repair hold, with the endpoint delays ahead of and after the repair
# At the fast corner, the late data delays are scaled up to the slow
# corner's meanwhile, so that the repair keeps the slow corner's setup in
# view. On the register port's read paths the slow corner's data delay is
# 2.2 times the fast one's, and its setup time and clock give 0.3 ns less;
# the factor is 2.5. Hold timing reads early data delays only, which the
# factor leaves alone. It takes the place of the constraints' late derate
# of 1.05 for the repair, which is then set back.
set setup_derate 2.5
set sdc_late_derate 1.05
set endpoint_delays 0
if {[sta::worst_slack_cmd min] * 1e9 < $hold_margin} {
  unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
  if {$corner eq "fast"} {
    set_timing_derate -late -data -cell_delay $setup_derate
    set_timing_derate -late -data -net_delay $setup_derate
    puts [format "eco %s: setup with the late data delays times %.1f: WNS %.3f ns" $name $setup_derate \
      [expr {[sta::worst_slack_cmd max] * 1e9}]]
  }
  puts "eco $name: [delay_endpoints] delay cells at hold endpoints ahead of the repair"
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.1
  puts "eco $name: [delay_endpoints] delay cells at hold endpoints after it"
  if {$corner eq "fast"} {
    set_timing_derate -late -data -cell_delay $sdc_late_derate
    set_timing_derate -late -data -net_delay $sdc_late_derate
  }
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
# The global router restores the other nets from their detailed wires,
# which fill some tiles past the capacity that its layer adjustments
# leave, so it reports congestion that the detailed router does not meet.
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/eco_${name}_congestion.rpt
detailed_route -output_drc $stage_dir/eco_${name}_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
  check_placement
  detailed_route -output_drc $stage_dir/eco_${name}_drc.rpt -verbose 1
}
global_connect
write_db $::env(OUT_ODB)

# Time the result on fresh parasitics
read_spef [extract $::env(OUT_ODB) after]
set after [slack_line after]

# Drop a session that makes setup worse
# The reroute can detour the changed nets through a crowded channel: on
# trial t16 the last live slow session took setup from -0.181 to -2.054 ns
# on walker 0's paths between cache 0's SRAMs. Such a session's database is
# replaced by its input, which the next session or stage takes instead.
if {[sta::worst_slack_cmd max] < min($before_setup, 0.0) - 0.05e-9} {
  file copy -force $::env(IN_ODB) $::env(OUT_ODB)
  append after "\neco $name: setup is worse than before the session, which is dropped; its input database is passed on"
  puts "eco $name: setup is worse than before the session, which is dropped"
}
set drc_count 0
if {[file exists $stage_dir/eco_${name}_drc.rpt]} {
  set handle [open $stage_dir/eco_${name}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $stage_dir/eco_$name.txt w]
puts $handle "$before\n$after\neco $name: $rerouted nets routed again, $drc_count router violations, [check_antennas] antenna nets"
close $handle
