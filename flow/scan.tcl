# Scan chains of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(PLACE_DIR)/ptd.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the root of each shift tree
# In shift mode sclk reaches every register through one of these cells. The
# CCLK OR lies behind the live leg's test mux, so a trace back from a CCLK
# register meets it first.
set tree_roots [dict create \
  u_clock_switch.u_cclk_or.u_cell cclk \
  u_clk_mem_mux.u_cell clk_mem \
  u_hclk_mux.u_cell hclk \
  u_clock_switch.u_live_mux.u_cell live]
dict for {name domain} $tree_roots {
  if {[$block findInst $name] eq "NULL"} {
    error "no tree root $name for $domain"
  }
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a register's clock back to its tree root
# Buffers and clock gates pass the clock and inverters turn it over. Returns
# the domain, the edge, and the nearest net on the way that carries the
# root's own polarity.
proc trace_clock {inst} {
  global tree_roots
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  set nets {}
  while {1} {
    if {$net eq "NULL"} {
      error "the clock of [$inst getName] is open"
    }
    lappend nets [list $net $inversions]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] reaches no tree root"
    }
    set cell [$driver getInst]
    if {[dict exists $tree_roots [$cell getName]]} {
      break
    }
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* { set net [[$cell findITerm A] getNet] }
      sg13g2_inv_* { set net [[$cell findITerm A] getNet]; incr inversions }
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      default { error "the clock of [$inst getName] passes $master [$cell getName]" }
    }
  }
  foreach entry $nets {
    lassign $entry rising_net below
    if {($inversions - $below) % 2 == 0} {
      break
    }
  }
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  return [list [dict get $tree_roots [$cell getName]] $edge $rising_net]
}

# Give a synchronizer's first stage its second stage
# sync_bit and reset_sync are the only modules with a register named first.
# Their second stages are named q and second.
proc base_name {name} {
  return [lindex [split $name $] 0]
}
proc second_stage_of {name} {
  global flop_by_base
  set base [base_name $name]
  if {![string match *.first $base]} {
    return ""
  }
  set prefix [string range $base 0 end-5]
  foreach leaf {q second} {
    if {[info exists flop_by_base($prefix$leaf)]} {
      return $flop_by_base($prefix$leaf)
    }
  }
  error "no second stage for the synchronizer stage $name"
}

# Find the centre of a cell
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their domain, edge and centre
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [trace_clock $inst] domain edge rising_net
  lassign [cell_centre $inst] x y
  set flop_rising_net($name) $rising_net
  set flop_by_base([base_name $name]) $name
  incr flop_count
  lappend group_flops($domain,$edge) [list $name $x $y]
}
puts "scan flops: $flop_count"
foreach key [lsort [array names group_flops]] {
  puts "  $key [llength $group_flops($key)]"
}

# Size eight chains within one flop of each other
set chain_count 8
set room {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend room [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set chain_groups($chain) {}
}
set chain_length $room

# Put each domain other than CCLK whole into the fullest chain it fits
# Every edge of a domain stays one segment, so each chain changes tree as
# seldom as it can. Largest first, the live leg then joins the clk_mem
# chain. CCLK fills every chain up to its length.
set small_domains {}
foreach domain {clk_mem hclk live} {
  set size 0
  foreach edge {fall rise} {
    if {[info exists group_flops($domain,$edge)]} {
      incr size [llength $group_flops($domain,$edge)]
    }
  }
  lappend small_domains [list $domain $size]
}
foreach entry [lsort -integer -decreasing -index 1 $small_domains] {
  lassign $entry domain size
  set chain -1
  for {set index 0} {$index < $chain_count} {incr index} {
    set left [lindex $room $index]
    if {$left >= $size && ($chain < 0 || $left < [lindex $room $chain])} {
      set chain $index
    }
  }
  if {$chain < 0} {
    error "domain $domain ($size flops) fits no chain"
  }
  foreach edge {fall rise} {
    if {[info exists group_flops($domain,$edge)]} {
      lappend chain_groups($chain) [list $domain $edge $group_flops($domain,$edge)]
    }
  }
  lset room $chain [expr {[lindex $room $chain] - $size}]
}

# Order the segments of each chain
# A chain starts and ends on the clk_mem, hclk or CCLK trees, whose
# registers are balanced with the port registers. The falling-edge
# registers and the live leg stand next to the clock switch, near the tree
# roots, so they go in the middle, falling edges first.
proc segment_rank {group} {
  lassign $group domain edge
  if {$edge eq "fall"} {
    return 1
  }
  return [dict get {clk_mem 0 hclk 0 live 2 cclk 3} $domain]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ranked {}
  foreach group $chain_groups($chain) {
    lappend ranked [list [segment_rank $group] [lindex $group 0] $group]
  }
  set chain_groups($chain) {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lappend chain_groups($chain) [lindex $entry 2]
  }
}

# Find the centre of a port's pin
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a point
proc order_from {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop name x y
  }
  return $order
}

# Give mixed chains the CCLK flops nearest to their last segment's centre
set cclk_pool $group_flops(cclk,rise)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set fill [lindex $room $chain]
  if {[llength $chain_groups($chain)] == 0 || $fill == 0} {
    continue
  }
  set last [lindex $chain_groups($chain) end 2]
  set x 0
  set y 0
  foreach flop $last {
    incr x [lindex $flop 1]
    incr y [lindex $flop 2]
  }
  set x [expr {$x / [llength $last]}]
  set y [expr {$y / [llength $last]}]
  set ranked {}
  foreach flop $cclk_pool {
    lappend ranked [list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] $flop]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set taken {}
  foreach entry [lrange $ranked 0 [expr {$fill - 1}]] {
    lappend taken [lindex $entry 1]
  }
  lappend chain_groups($chain) [list cclk rise $taken]
  set cclk_pool {}
  foreach entry [lrange $ranked $fill end] {
    lappend cclk_pool [lindex $entry 1]
  }
  lset room $chain 0
}

# Index a point along a Hilbert curve over the die
# Cutting the curve into runs gives each chain a compact region.
set die [$block getDieArea]
set die_side [expr {max([$die dx], [$die dy])}]
proc hilbert_index {x y} {
  global die die_side
  set cells 1024
  set x [expr {int(($x - [$die xMin]) * double($cells) / $die_side)}]
  set y [expr {int(($y - [$die yMin]) * double($cells) / $die_side)}]
  set index 0
  for {set half [expr {$cells / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$cells - 1 - $x}]
        set y [expr {$cells - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Cut the rest of CCLK into runs along the curve, one for each pure chain
set ranked {}
foreach flop $cclk_pool {
  lappend ranked [list [hilbert_index [lindex $flop 1] [lindex $flop 2]] $flop]
}
set ranked [lsort -integer -index 0 $ranked]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set fill [lindex $room $chain]
  if {$fill == 0} {
    continue
  }
  set taken {}
  foreach entry [lrange $ranked $start [expr {$start + $fill - 1}]] {
    lappend taken [lindex $entry 1]
  }
  lappend chain_groups($chain) [list cclk rise $taken]
  incr start $fill
}
if {$start != [llength $ranked]} {
  error "[expr {[llength $ranked] - $start}] CCLK flops were left out of the chains"
}

# Check that every chain starts and ends on a balanced tree
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach group [list [lindex $chain_groups($chain) 0] [lindex $chain_groups($chain) end]] {
    if {[segment_rank $group] in {1 2}} {
      error "chain $chain starts or ends on [lindex $group 0] [lindex $group 1]"
    }
  }
}

# Keep both stages of each synchronizer in one segment
# Where a cut falls between them, the second stage changes places with the
# plain flop of the first stage's segment that stands nearest to it.
set second_stages {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach group $chain_groups($chain) {
    foreach flop [lindex $group 2] {
      set name [lindex $flop 0]
      set home($name) [list $chain $index]
      set second [second_stage_of $name]
      if {$second ne ""} {
        dict set second_stages $second $name
      }
    }
    incr index
  }
}
set moved 0
dict for {second first} $second_stages {
  lassign $home($first) chain index
  lassign $home($second) other_chain other_index
  if {$chain == $other_chain && $index == $other_index} {
    continue
  }
  set members [lindex $chain_groups($chain) $index 2]
  set others [lindex $chain_groups($other_chain) $other_index 2]
  set second_flop [lindex $others [lsearch -exact -index 0 $others $second]]
  lassign $second_flop name x y
  set best -1
  set best_distance -1
  set position 0
  foreach flop $members {
    set name [lindex $flop 0]
    if {![string match *.first [base_name $name]] && ![dict exists $second_stages $name]} {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    incr position
  }
  if {$best < 0} {
    error "no plain flop can make room for $second"
  }
  set plain [lindex $members $best]
  lset members $best $second_flop
  lset others [lsearch -exact -index 0 $others $second] $plain
  lset chain_groups($chain) $index 2 $members
  lset chain_groups($other_chain) $other_index 2 $others
  set home($second) [list $chain $index]
  set home([lindex $plain 0]) [list $other_chain $other_index]
  incr moved
}
puts "synchronizer second stages moved to their first stage's chain: $moved"

# Order each segment from the end of the one before it
# A synchronizer's first stage is followed by its own second stage, so that
# it feeds no other register and never ends a segment or a chain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pin_centre "scan_in\[$chain\]"] x y
  set chain_segments($chain) {}
  foreach group $chain_groups($chain) {
    lassign $group domain edge members
    set seconds {}
    foreach flop $members {
      set second [second_stage_of [lindex $flop 0]]
      if {$second ne ""} {
        dict set seconds $second 1
      }
    }
    set order {}
    foreach flop [order_from $members $x $y] {
      set name [lindex $flop 0]
      if {[dict exists $seconds $name]} {
        continue
      }
      lappend order $name
      set second [second_stage_of $name]
      if {$second ne ""} {
        lappend order $second
      }
    }
    if {[llength $order] != [llength $members]} {
      error "segment $domain $edge of chain $chain lost flops in ordering"
    }
    lappend chain_segments($chain) [list $domain $edge $order]
    lassign [cell_centre [$block findInst [lindex $order end]]] x y
  }
}

# Add each new cell to the fence that it stands in
proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Create a cell at a point, placed for legalization
proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $master $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_fence $inst
  return $inst
}

# Return the net on an output pin, creating one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Free the scan outputs from their tie
# The RTL ties scan_out low, so all eight ports share one net and one tie cell.
set tied_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    if {[lsearch $tied_nets $net] < 0} {
      lappend tied_nets $net
    }
    $bterm disconnect
  }
}
foreach net $tied_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tielo* [[$inst getMaster] getName]]} {
      error "scan_out net [$net getName] reaches [$inst getName], which is not its tie"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Stitch the chains
# A lockup latch sits between segments that differ in tree or edge, and is
# open while its clock is low. Its clock is the clock pin net of the last
# register before it, which the latch then holds for half a cycle past the
# next segment's edge. That also keeps a falling-edge register behind a
# rising-edge one from taking the bit of the same cycle. From a falling to
# a rising edge, the latch takes the same tree's net of rising polarity.
set lockup_count 0
set wire_total 0.0
set handle [open $stage_dir/chains.txt w]
puts $handle "# Scan chains of ptd, written by flow/scan.tcl"
puts $handle "# chain N scan_in; flop NAME DOMAIN EDGE; lockup NAME DOMAIN EDGE, a latch open while"
puts $handle "# that clock is low; end N scan_out LENGTH flops LOCKUPS lockups"
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  puts $handle "chain $chain $in_port"

  # Buffer the scan input at its pin
  lassign [pin_centre $in_port] x y
  set buffer [new_cell sg13g2_buf_4 scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $link
  set previous_x $x
  set previous_y $y

  set length 0
  set lockups 0
  set wire 0.0
  set previous ""
  foreach segment $chain_segments($chain) {
    lassign $segment domain edge order

    # Hold the last bit of the segment before with a lockup latch
    if {$previous ne ""} {
      lassign $previous last_name last_domain last_edge
      if {$last_domain ne $domain || $last_edge ne $edge} {
        set last [$block findInst $last_name]
        if {$last_edge eq "fall" && $edge eq "rise"} {
          set clock_net $flop_rising_net($last_name)
          set latch_edge rise
        } else {
          set clock_net [[$last findITerm CLK] getNet]
          set latch_edge $last_edge
        }
        incr lockups
        set name scan_lockup_${chain}_$lockups
        lassign [$last getLocation] x y
        set latch [new_cell sg13g2_dllrq_1 $name $x $y]
        set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
        [$latch findITerm D] connect $link
        [$latch findITerm GATE_N] connect $clock_net
        set high [odb::dbNet_create $block ${name}_reset_high]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        set link [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $link
        puts $handle "lockup $name $last_domain $latch_edge"
      }
    }

    # Join each flop's scan input to the bit before it
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SCD] connect $link
      set link [output_net $inst Q]
      lassign [cell_centre $inst] x y
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      set previous_x $x
      set previous_y $y
      incr length
      puts $handle "flop [string map {\\ {}} $name] $domain $edge"
    }
    set previous [list [lindex $order end] $domain $edge]
  }

  # Check the cell that feeds the scan output
  set last_name [lindex $previous 0]
  if {[string match *.first [base_name $last_name]]} {
    error "chain $chain ends on the synchronizer stage $last_name"
  }
  if {$length != [lindex $chain_length $chain]} {
    error "chain $chain holds $length flops, not [lindex $chain_length $chain]"
  }

  # Buffer the scan output at its pin
  lassign [pin_centre $out_port] x y
  set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
  set buffer [new_cell sg13g2_buf_4 scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $link
  set out_net [odb::dbNet_create $block $out_port]
  [$buffer findITerm X] connect $out_net
  [$block findBTerm $out_port] connect $out_net

  puts $handle "end $chain $out_port $length flops $lockups lockups"
  incr lockup_count $lockups
  set wire_total [expr {$wire_total + $wire}]
  set domains {}
  foreach segment $chain_segments($chain) {
    lappend domains "[lindex $segment 0]/[lindex $segment 1] [llength [lindex $segment 2]]"
  }
  lappend report [format "chain %d length %d lockups %d wire_mm %.1f segments %s" \
    $chain $length $lockups [expr {$wire / $dbu / 1000.0}] [join $domains ", "]]
}
close $handle

# Legalize the new cells and join them to the supplies
# Every placed cell is locked meanwhile, so that only the new ones move and
# the others keep their places and mirroring. The scan pins stand over the
# full tile 3 fence and its SRAM's halo, so their buffers go to the nearest
# free rows outside the fence, as the other test pins' buffers did.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report the chains
lappend report "flops $flop_count"
lappend report "lockups $lockup_count"
lappend report [format "wire_mm %.1f" [expr {$wire_total / $dbu / 1000.0}]]
set handle [open $stage_dir/scan.rpt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

write_db $stage_dir/ptd.odb
write_verilog $stage_dir/ptd.v
