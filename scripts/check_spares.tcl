# Spare-cell check against the plan
#
# Run from the repository root:
#   CHECK_DB=build/ptd/final/ptd.odb SPARE_DIR=build/ptd/spare SPARE_PLAN=flow/spare_plan.txt \
#     openroad -no_init -exit scripts/check_spares.tcl
# SPARE_USED may name the description files of a released metal-only change.
# It prints one PASS or FAIL line for each item and exits 1 when any fails.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow_dir/setup.tcl
source $flow_dir/spare_rules.tcl

foreach variable {CHECK_DB SPARE_DIR SPARE_PLAN} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL setup: $variable does not name an existing file or folder"
    exit 1
  }
}
set report_file $::env(SPARE_DIR)/spare.rpt
set stage_db $::env(SPARE_DIR)/ptd.odb
foreach file [list $report_file $stage_db] {
  if {![file exists $file]} {
    puts "FAIL setup: $file is missing"
    exit 1
  }
}

set passed 0
set failed 0
proc judge {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# Read the spare cells that a released change has taken into use
# A cell that the change's description file connects may drive and read
# design nets and has lost its dont-touch mark. It must still be whole,
# unsized and fixed where the stage put it.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  foreach used_file $::env(SPARE_USED) {
    if {![file exists $used_file]} {
      puts "FAIL setup: SPARE_USED names no file $used_file"
      exit 1
    }
    set handle [open $used_file]
    set file_used {}
    foreach line [split [read $handle] "\n"] {
      set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
      if {[lindex $words 0] in {connect disconnect} && [string match spare_* [lindex $words 1]]} {
        lappend file_used [lindex $words 1]
      }
    }
    close $handle
    if {[llength $file_used] == 0} {
      puts "FAIL setup: $used_file takes no spare cell into use"
      exit 1
    }
    lappend used {*}$file_used
  }
  set used [lsort -unique $used]
  puts "spare cells in use by [join $::env(SPARE_USED) {, }]: [join $used]"
}

# Read the plan
if {[catch {read_plan $::env(SPARE_PLAN)} plan]} {
  puts "FAIL plan: $plan"
  exit 1
}
set radius [dict get $plan radius]
set regions [dict get $plan regions]
set region_names {}
foreach region $regions {
  lappend region_names [lindex $region 0]
}
puts "plan $::env(SPARE_PLAN): radius $radius um, regions $region_names"

# Read the stage's report
# Every line must be one of the known kinds, and the figures must be there.
set stage_groups {}
set stage_distance ""
set handle [open $report_file]
set unread 0
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    max_distance_um { set stage_distance [lindex $words 1] }
    group {
      if {[llength $words] != 12} {
        incr unread
        continue
      }
      dict set stage_groups [lindex $words 1] [dict create region [lindex $words 3] \
        x [lindex $words 5] y [lindex $words 7] flops [split [lindex $words 11] ,]]
    }
    plan - logic_cells - groups - spare_cells - spare_logic_cells - spare_tie_cells - spare_share_pct - flops_* - region {}
    default { incr unread }
  }
}
close $handle
judge [expr {$unread == 0}] stage_report "$unread unread lines in $report_file"
if {$stage_distance eq "" || [dict size $stage_groups] == 0} {
  judge 0 stage_report "no max_distance_um or no group in $report_file"
  puts "spare check: $passed passed, $failed failed"
  exit 1
}
set allowance [dict get $plan allowance]
judge [expr {$stage_distance <= $radius - $allowance}] stage_distance \
  "the stage measured $stage_distance um from a logic cell to its nearest group (plan: at most $radius um less $allowance um)"

# Read the stage's database for the places that the groups were given
set stage [odb::dbDatabase_create]
read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
  read_lef [macro_view $name lef slow]
}
puts "reading $stage_db"
odb::read_db $stage $stage_db
set stage_places [dict create]
foreach inst [[[$stage getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set stage_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the logic cells into regions
# A cell of a unit (u_*) or a scan lockup latch must lie in a region of the
# plan. Logic that a later step added goes by no unit and only counts for
# the distance.
set logic {}
set orphans [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_logic [$inst getMaster]] || [string match spare_* $name]} {
    continue
  }
  set region [region_of $name $regions]
  if {$region < 0} {
    if {[string match u_* $name] || [string match scan_lockup_* $name]} {
      dict incr orphans [lindex [split [string map {\\ ""} $name] .] 0]
      continue
    }
    incr added
  }
  lappend logic [concat [centre $inst] $region]
}
if {[dict size $orphans] == 0} {
  judge 1 regions "every unit's logic cell lies in a region of the plan ([llength $logic] logic cells, $added added by later steps)"
} else {
  dict for {unit count} $orphans {
    judge 0 regions "$count logic cells of $unit lie in no region of the plan, so the unit has no group"
  }
}

# Check each group of the stage in the database
set flop_domains [dict create \
  u_clock_switch.u_cclk_or.u_cell cclk \
  u_clk_mem_mux.u_cell clk_mem \
  u_hclk_mux.u_cell hclk \
  u_clock_switch.u_live_mux.u_cell live]
proc clock_domain {iterm} {
  global flop_domains
  set net [$iterm getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return "open"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[dict exists $flop_domains [$driver getName]]} {
      return [dict get $flop_domains [$driver getName]]
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$driver findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      default { return "[[$driver getMaster] getName]" }
    }
  }
  return "loop"
}
# Place the registers of each domain
set domain_registers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
      && $clock_pin ne "NULL" && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend domain_registers [clock_domain $clock_pin] \
      [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
proc nearest_register {domain x y} {
  global domain_registers
  set best 1e9
  if {[dict exists $domain_registers $domain]} {
    foreach place [dict get $domain_registers $domain] {
      lassign $place rx ry
      set best [expr {min($best, hypot($rx - $x, $ry - $y))}]
    }
  }
  return $best
}
set cells_by_master [dict create]
foreach entry [dict get $plan cells] {
  lassign $entry master count short
  dict set cells_by_master $short [list $master $count]
}
set centres [dict create]
set bad_groups 0
set served [dict create]
set tie_fanout 8
dict for {group info} $stage_groups {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  set problems {}

  # Whole and unsized
  set counts [dict create]
  set inputs 0
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set short [lindex [split [string range $name [string length ${group}_] end] _] 0]
    dict incr counts $short
    switch -- $short {
      dff { set want [lindex [dict get $plan flops] 0 0] }
      tie { set want sg13g2_tielo }
      default {
        set want [expr {[dict exists $cells_by_master $short] ? [lindex [dict get $cells_by_master $short] 0] : "none"}]
      }
    }
    if {$master ne $want} {
      lappend problems "$name is $master, planned $want"
    }
  }
  dict for {short entry} $cells_by_master {
    lassign $entry master count
    set have [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
    if {$have != $count} {
      lappend problems "$have $short cells, planned $count"
    }
  }
  set flop_count [lindex [dict get $plan flops] 0 1]
  set have [expr {[dict exists $counts dff] ? [dict get $counts dff] : 0}]
  if {$have != $flop_count} {
    lappend problems "$have flip-flops, planned $flop_count"
  }

  # Fixed where the stage put them, and marked
  foreach inst $members {
    set name [$inst getName]
    if {![dict exists $stage_places $name]} {
      lappend problems "$name is not in the stage's database"
      continue
    }
    lassign [dict get $stage_places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend problems "$name moved"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![string match *_dff_* $name] && $name ni $used && ![$inst isDoNotTouch]} {
      lappend problems "$name is not marked dont-touch"
    }
  }

  # Inputs tied, the flip-flops' clock pins too, outputs open
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set name [$inst getName]
    if {$name in $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match *_tie_* $name]} {
          continue
        }
        if {$net ne "NULL"} {
          lappend problems "$name $pin drives [$net getName]"
        }
      } else {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq "" || ![string match ${group}_tie_* [$driver getName]]} {
          lappend problems "$name $pin is not on a tie cell of its group"
        }
      }
    }
  }
  # Each flip-flop near a register of the domain that the stage named
  lassign [[lindex $members 0] getLocation] group_x group_y
  foreach domain [dict get $info flops] {
    dict incr served $domain
    set distance [nearest_register $domain [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
    if {$distance > $radius} {
      lappend problems [format "a spare flip-flop for %s lies %.1f um from the nearest %s register, over %s um" \
        $domain $distance $domain $radius]
    }
  }

  # One tie cell per cell, at most eight pins on a tie cell
  foreach inst $members {
    set name [$inst getName]
    if {[string match *_tie_* $name]} {
      set load 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set load [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      if {$load > $tie_fanout} {
        lappend problems "$name drives $load pins, over $tie_fanout"
      }
      continue
    }
    if {$name in $used} {
      continue
    }
    set tie_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
    if {[llength [lsort -unique $tie_nets]] > 1} {
      lappend problems "$name has its inputs on [llength [lsort -unique $tie_nets]] tie cells"
    }
  }

  # Among the logic of its region
  set region [lsearch -exact $region_names [dict get $info region]]
  set near 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $members] > 0} {
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    dict set centres $group [list $cx $cy $region]
    foreach cell $logic {
      lassign $cell x y cell_region
      if {$cell_region == $region && hypot($x - $cx, $y - $cy) <= 50.0} {
        incr near
      }
    }
  }
  if {$region < 0} {
    lappend problems "its region [dict get $info region] is not in the plan"
  } elseif {$near == 0} {
    lappend problems "no logic cell of [dict get $info region] lies within 50 um of it"
  }
  if {[llength $problems] > 0} {
    judge 0 group_$group [join $problems "; "]
    incr bad_groups
  }
}
judge [expr {$bad_groups == 0}] groups \
  "[expr {[dict size $stage_groups] - $bad_groups}] of [dict size $stage_groups] groups whole, unsized, fixed in place, tied one tie cell to a cell (clock pins too), open, flip-flops within the radius of their domains' registers[expr {[llength $used] ? "; the [llength $used] cells in use by [join [lmap used_file $::env(SPARE_USED) {file tail $used_file}] { and }] held to whole, unsized and fixed only" : ""}]"

# Every planned domain has spare flip-flops, and no other domain has
set domain_problems {}
foreach domain [dict get $plan domains] {
  if {![dict exists $served $domain]} {
    lappend domain_problems "no spare flip-flop on $domain"
  }
}
dict for {domain count} $served {
  if {$domain ni [dict get $plan domains]} {
    lappend domain_problems "$count spare flip-flops on $domain, which the plan leaves out"
  }
}
set served_text {}
dict for {domain count} $served {
  lappend served_text "$domain $count"
}
judge [expr {[llength $domain_problems] == 0}] domains \
  "[join $served_text {, }] spare flip-flops; plan [join [dict get $plan domains] {, }][expr {[llength $domain_problems] ? "; [join $domain_problems {; }]" : ""}]"

# Every region has a group of its own
foreach name $region_names {
  set count 0
  dict for {group info} $stage_groups {
    if {[dict get $info region] eq $name} {
      incr count
    }
  }
  judge [expr {$count > 0}] region_$name "$count groups"
}

# No spare cell but the stage's
set strays 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $stage_places [$inst getName]]} {
    incr strays
  }
}
judge [expr {$strays == 0}] spare_names "$strays cells named spare_* that the stage did not insert"

# Every logic cell lies within the radius of a group that may serve it
# A cell of an "own" region counts only its region's groups.
set worst 0.0
set worst_at ""
foreach cell $logic {
  lassign $cell x y cell_region
  set nearest ""
  dict for {group xy} $centres {
    if {[lindex $xy 2] < 0 || ![admissible $cell_region [lindex $xy 2] $regions]} {
      continue
    }
    set distance [expr {hypot([lindex $xy 0] - $x, [lindex $xy 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest 1e9
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at [format "%.1f %.1f" $x $y]
  }
}
judge [expr {[dict size $centres] > 0 && $worst <= $radius}] distance \
  [format "largest distance from a logic cell to its nearest group %.1f um at (%s), plan %s um, stage %s um" \
    $worst $worst_at $radius $stage_distance]

puts "spare check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
