# Spare-cell groups for metal-only changes

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/spare_rules.tcl
set stage_dir $::env(STAGE_DIR)
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "flow/spare_plan.txt"}]
set_thread_count $thread_count

read_kit slow
read_db $::env(SCAN_DIR)/ptd.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set plan [read_plan $plan_file]
set radius [dict get $plan radius]
set select [dict get $plan select]
set allowance [dict get $plan allowance]
set regions [dict get $plan regions]
set region_count [llength $regions]
puts "plan $plan_file: radius $radius um, selection radius $select um, allowance $allowance um, $region_count regions"

# Collect the logic cells with their centres and regions
set cells {}
set orphans {}
set region_cells [lrepeat $region_count 0]
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    error "the database already holds spare cells"
  }
  set region [region_of [$inst getName] $regions]
  if {$region < 0} {
    lappend orphans [$inst getName]
    continue
  }
  lset region_cells $region [expr {[lindex $region_cells $region] + 1}]
  lappend cells [concat [inst_xy $inst] $region]
}
if {[llength $orphans] > 0} {
  error "[llength $orphans] logic cells belong to no region of the plan, such as [lrange $orphans 0 4]"
}
foreach region $regions count $region_cells {
  if {$count == 0} {
    error "region [lindex $region 0] matches no logic cell"
  }
  puts "region [lindex $region 0]: $count logic cells"
}

# Bin the logic cells
# Each bin holds its cell count per region and the centroid of its cells,
# which is the bin's candidate place, labelled with its commonest region.
set bin 25.0
foreach cell $cells {
  lassign $cell x y region
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  if {![info exists bin_count($key)]} {
    set bin_count($key) 0
    set bin_x($key) 0.0
    set bin_y($key) 0.0
    set bin_regions($key) [lrepeat $region_count 0]
  }
  incr bin_count($key)
  set bin_x($key) [expr {$bin_x($key) + $x}]
  set bin_y($key) [expr {$bin_y($key) + $y}]
  lset bin_regions($key) $region [expr {[lindex $bin_regions($key) $region] + 1}]
}
set bins [lsort -dictionary [array names bin_count]]
foreach key $bins {
  set bin_x($key) [expr {$bin_x($key) / $bin_count($key)}]
  set bin_y($key) [expr {$bin_y($key) / $bin_count($key)}]
  set counts $bin_regions($key)
  set bin_label($key) [lsearch -exact $counts [lindex [lsort -integer -decreasing $counts] 0]]
  set bin_held($key) {}
  for {set region 0} {$region < $region_count} {incr region} {
    set covered($key,$region) 0
    if {[lindex $counts $region] > 0} {
      lappend bin_held($key) $region [lindex $counts $region]
    }
  }
}

# List the bins within the selection radius of each candidate
set reach [expr {int(ceil($select / $bin)) + 1}]
foreach key $bins {
  lassign [split $key ,] ix iy
  set near($key) {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set other "[expr {$ix + $dx}],[expr {$iy + $dy}]"
      if {[info exists bin_count($other)]
          && hypot($bin_x($other) - $bin_x($key), $bin_y($other) - $bin_y($key)) <= $select} {
        lappend near($key) $other
      }
    }
  }
}

# Count the uncovered cells that a candidate would serve
# With only set, just that region's cells count. A group serves the cells of
# its own region and of every region that is not "own".
proc gain {key label only} {
  global near covered bin_held regions
  set gain 0
  foreach other $near($key) {
    foreach {region count} $bin_held($other) {
      if {$covered($other,$region) || ($only >= 0 && $region != $only)
          || ![admissible $region $label $regions]} {
        continue
      }
      incr gain $count
    }
  }
  return $gain
}

# Pick the candidate that serves most uncovered cells
# Ties go to the first bin in name order, so the choice repeats exactly.
proc best_candidate {only} {
  global bins bin_regions bin_label
  set best ""
  set best_gain 0
  foreach key $bins {
    if {$only >= 0 && [lindex $bin_regions($key) $only] == 0} {
      continue
    }
    set label [expr {$only >= 0 ? $only : $bin_label($key)}]
    set value [gain $key $label $only]
    if {$value > $best_gain} {
      set best [list $key $label]
      set best_gain $value
    }
  }
  return $best
}
proc take_candidate {key label} {
  global near covered places bin_x bin_y regions region_count
  foreach other $near($key) {
    for {set region 0} {$region < $region_count} {incr region} {
      if {[admissible $region $label $regions]} {
        set covered($other,$region) 1
      }
    }
  }
  lappend places [list $bin_x($key) $bin_y($key) $label]
}

# Give each region a group among its cells, then cover the rest
set places {}
for {set region 0} {$region < $region_count} {incr region} {
  set choice [best_candidate $region]
  if {$choice eq ""} {
    error "region [lindex $regions $region 0] has no candidate place"
  }
  take_candidate {*}$choice
}
while {[set choice [best_candidate -1]] ne ""} {
  take_candidate {*}$choice
}
puts "groups chosen on the bins: [llength $places]"

# Close the gaps that the binning leaves
# Measured cell by cell, every logic cell must lie within the radius less the
# allowance of an admissible place; the worst cell's bin gets a group until
# none is left.
proc nearest_place {x y region} {
  global places regions
  set nearest ""
  foreach place $places {
    lassign $place px py label
    if {![admissible $region $label $regions]} {
      continue
    }
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
# The places are chosen 5 um inside that limit, since the legalizer shifts
# a group's centre by a few um when it spreads the group's cells.
set limit [expr {$radius - $allowance}]
set place_limit [expr {$limit - 5.0}]
set distances {}
foreach cell $cells {
  lappend distances [nearest_place {*}$cell]
}
set added 0
while {1} {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance eq "" || $distance > $worst} {
      set worst [expr {$distance eq "" ? 1e9 : $distance}]
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $place_limit} {
    break
  }
  lassign [lindex $cells $worst_index] x y region
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  lappend places [list $bin_x($key) $bin_y($key) $region]
  incr added
  set index 0
  foreach cell $cells {
    lassign $cell cx cy cell_region
    if {[admissible $cell_region $region $regions]} {
      set distance [expr {hypot($bin_x($key) - $cx, $bin_y($key) - $cy)}]
      set old [lindex $distances $index]
      if {$old eq "" || $distance < $old} {
        lset distances $index $distance
      }
    }
    incr index
  }
}
puts "groups added for the gaps: $added"

# Find the clock domain of each flip-flop
# A register's clock leads back through buffers, inverters and clock gates
# to one of these tree roots, whose output net is the domain's root net.
set tree_roots [dict create \
  u_clock_switch.u_cclk_or.u_cell cclk \
  u_clk_mem_mux.u_cell clk_mem \
  u_hclk_mux.u_cell hclk \
  u_clock_switch.u_live_mux.u_cell live]
set root_net [dict create]
dict for {name domain} $tree_roots {
  set root [$block findInst $name]
  if {$root eq "NULL"} {
    error "no tree root $name for $domain"
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set root_net $domain [$iterm getNet]
    }
  }
  if {![dict exists $root_net $domain] || [dict get $root_net $domain] eq "NULL"} {
    error "the tree root $name drives no net"
  }
}
set spare_domains [dict get $plan domains]
foreach domain $spare_domains {
  if {![dict exists $root_net $domain]} {
    error "the plan names a domain $domain that has no tree root"
  }
}
proc clock_domain {inst} {
  global tree_roots
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "the clock of [$inst getName] is open"
    }
    set cell [net_driver $net]
    if {[dict exists $tree_roots [$cell getName]]} {
      return [dict get $tree_roots [$cell getName]]
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      default { error "the clock of [$inst getName] passes [[$cell getMaster] getName] [$cell getName]" }
    }
  }
}
set flops {}
set design_domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    dict incr design_domains $domain
    if {$domain in $spare_domains} {
      lappend flops [concat [inst_xy $inst] $domain]
    }
  }
}
puts "flip-flops by domain: $design_domains"

# Give each group's flip-flops their domains
# The first takes the planned domain with most flip-flops within the radius
# of the place, the second the next one there, or the first again.
proc group_domains {x y} {
  global flops radius
  set counts [dict create]
  foreach flop $flops {
    lassign $flop fx fy domain
    if {hypot($fx - $x, $fy - $y) <= $radius} {
      dict incr counts $domain
    }
  }
  set ranked {}
  dict for {domain count} $counts {
    lappend ranked [list $domain $count]
  }
  set ranked [lsort -index 0 $ranked]
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  if {[llength $ranked] == 0} {
    set best ""
    foreach flop $flops {
      lassign $flop fx fy domain
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set ranked [list [list $domain 1]]
      }
    }
  }
  set first [lindex $ranked 0 0]
  set second [expr {[llength $ranked] > 1 ? [lindex $ranked 1 0] : $first}]
  return [list $first $second]
}
set group_domain_list {}
foreach place $places {
  lappend group_domain_list [group_domains {*}[lrange $place 0 1]]
}

# Serve every planned domain
# A domain that no group took gets the second flip-flop of the group with
# most of its flip-flops within the radius.
foreach domain $spare_domains {
  if {[lsearch -exact [concat {*}$group_domain_list] $domain] >= 0} {
    continue
  }
  set best -1
  set best_count 0
  set index 0
  foreach place $places {
    lassign $place x y
    set count 0
    foreach flop $flops {
      lassign $flop fx fy flop_domain
      if {$flop_domain eq $domain && hypot($fx - $x, $fy - $y) <= $radius} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    error "no group lies within $radius um of a $domain flip-flop"
  }
  lset group_domain_list $best 1 $domain
  puts "domain $domain takes the second spare flip-flop of group $best"
}

# Release the placement fences
# The fences kept each walker in its tile through placement; the tree stage
# released them before these groups came. A group in a fence made the
# legalizer fail (DPL-0017) on walker cells that it was not to move, so the
# fences go here, before the groups are made. The tree stage then finds
# none to release.
foreach fence [$block getRegions] {
  foreach group [$fence getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $fence
}

# Create a cell at a place
proc spare_cell {master name x y} {
  global block dbu
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "the kit has no cell $master"
  }
  set inst [odb::dbInst_create $block $db_master $name]
  $inst setLocation [expr {round($x * $dbu) - [$db_master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build the groups
# Every input is tied low, and every output but the tie cells' is left open.
# A cell's inputs all hang on one tie cell, at most eight pins to a tie cell
# (the kit's fanout limit), so that freeing a pin touches no other cell. A
# flip-flop's reset and scan enable are tied low too, which holds it
# cleared, off the chains. Its clock pin is tied low as well. On its
# domain's root net (first pass with spare cells), the tree builder gave
# the spare flip-flops leaves of their own, one sg13g2_buf_8 driving two of
# them 270 um apart with 437 ps of clock slew, and the latest such leaf
# raised the CCLK insertion delay to 3.187 ns. Moved onto existing leaves
# after the tree (second attempt), they found no room: the tree builder
# fills each leaf to the fanout limit of 8, and the nearest leaf with room
# lay up to 1,138 um away. Tied, the spare flip-flops leave the clock trees
# as they were without spare cells. Each group's flip-flops are placed for
# the domains with most registers within the radius, which the report
# names; a change that uses one moves its clock pin from the tie cell onto
# a leaf net of that domain, which must then have room.
set tie_fanout 8
set spares {}
set tie_nets {}
set group_rows {}
set domain_count [dict create]
set index 0
foreach place $places domains $group_domain_list {
  lassign $place x y region
  set group [format "spare_g%02d" $index]
  set members {}
  set users {}
  foreach entry [dict get $plan cells] {
    lassign $entry master count short
    for {set k 0} {$k < $count} {incr k} {
      set inst [spare_cell $master ${group}_${short}_$k $x $y]
      lappend members $inst
      lappend users $inst
    }
  }
  set flop_domains {}
  foreach entry [dict get $plan flops] {
    lassign $entry master count
    for {set k 0} {$k < $count} {incr k} {
      set domain [lindex $domains [expr {min($k, 1)}]]
      set inst [spare_cell $master ${group}_dff_$k $x $y]
      lappend members $inst
      lappend users $inst
      lappend flop_domains $domain
      dict incr domain_count $domain
    }
  }
  set ties 0
  set net NULL
  set load 0
  foreach inst $users {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    if {$net eq "NULL" || $load + [llength $pins] > $tie_fanout} {
      set tie [spare_cell sg13g2_tielo ${group}_tie_$ties $x $y]
      set net [odb::dbNet_create $block ${group}_lo_$ties]
      [$tie findITerm L_LO] connect $net
      lappend members $tie
      lappend tie_nets $net
      set load 0
      incr ties
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    incr load [llength $pins]
  }
  set spares [concat $spares $members]
  lappend group_rows [list $group [lindex $regions $region 0] $region $flop_domains]
  incr index
}

# Legalize the groups with every other cell locked
# Each spare cell's place is kept, so that the groups can be legalized again.
set spare_places {}
foreach inst $spares {
  lappend spare_places [$inst getLocation]
}
proc legalize_groups {lock} {
  global block
  set locked {}
  if {$lock} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Measure each group's centre and spread, and the distance from each logic
# cell to its nearest admissible group; returns the largest distance
proc measure_groups {} {
  global block group_rows centres cells regions region_count region_worst
  set centres {}
  foreach row $group_rows {
    set group [lindex $row 0]
    set members {}
    foreach inst [$block getInsts] {
      if {[string match ${group}_* [$inst getName]]} {
        lappend members [inst_xy $inst]
      }
    }
    set sx 0.0
    set sy 0.0
    foreach xy $members {
      set sx [expr {$sx + [lindex $xy 0]}]
      set sy [expr {$sy + [lindex $xy 1]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set span 0.0
    foreach xy $members {
      set span [expr {max($span, hypot([lindex $xy 0] - $cx, [lindex $xy 1] - $cy))}]
    }
    lappend centres [list $cx $cy $span]
  }
  set worst 0.0
  set region_worst [lrepeat $region_count 0.0]
  foreach cell $cells {
    lassign $cell x y region
    set nearest ""
    foreach row $group_rows centre $centres {
      if {![admissible $region [lindex $row 2] $regions]} {
        continue
      }
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
    lset region_worst $region [expr {max([lindex $region_worst $region], $nearest)}]
  }
  return $worst
}

# Where the locked cells leave no room near a place, the legalizer spreads
# that group far, and its centre moves off the place. The groups are then
# legalized again from their places with every cell free to move, so that
# logic cells make room for them.
legalize_groups 1
set worst [measure_groups]
if {$worst > $limit} {
  puts [format "groups legalized among locked cells: a logic cell lies %.1f um from its nearest group; legalizing again with every cell free" $worst]
  foreach inst $spares location $spare_places {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  legalize_groups 0
  set worst [measure_groups]
}

# Join the supplies, then fix and mark the groups
# global_connect skips dont-touch cells, so it runs first. The flip-flops
# stay unmarked, since the tree stage moves each clock pin onto a leaf net;
# fixed and off every timed path, they are not sized or moved either, which
# scripts/check_spares.tcl checks on the final database.
global_connect
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match *_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] [[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report
set tie_total [llength $tie_nets]
set report {}
lappend report "plan $plan_file"
lappend report "logic_cells [llength $cells]"
lappend report "groups [llength $group_rows]"
lappend report "spare_cells [llength $spares]"
# The spare logic cells are counted as the design's logic cells are, by
# is_logic: buffers and tie cells are left out of both.
set spare_logic 0
set spare_ties 0
foreach inst $spares {
  if {[is_logic [$inst getMaster]]} {
    incr spare_logic
  } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr spare_ties
  }
}
lappend report "spare_logic_cells $spare_logic"
lappend report "spare_tie_cells $spare_ties"
lappend report [format "spare_share_pct %.2f" [expr {100.0 * $spare_logic / [llength $cells]}]]
foreach domain [lsort [dict keys $design_domains]] {
  set count [expr {[dict exists $domain_count $domain] ? [dict get $domain_count $domain] : 0}]
  lappend report "flops_$domain $count of [dict get $design_domains $domain] in the design"
}
set index 0
foreach region $regions {
  set count 0
  foreach row $group_rows {
    if {[lindex $row 2] == $index} {
      incr count
    }
  }
  lappend report [format "region %s groups %d max_distance_um %.1f" [lindex $region 0] $count [lindex $region_worst $index]]
  incr index
}
lappend report [format "max_distance_um %.1f" $worst]
foreach row $group_rows centre $centres {
  lassign $row group name region domains
  lappend report [format "group %s region %s x %.1f y %.1f spread_um %.1f flops %s" $group $name {*}$centre [join $domains ,]]
}
set handle [open $stage_dir/spare.rpt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]
if {$worst > $limit} {
  error [format "a logic cell lies %.1f um from its nearest group, over the plan's %s um less %s um" $worst $radius $allowance]
}

write_db $stage_dir/ptd.odb
write_verilog $stage_dir/ptd.v
