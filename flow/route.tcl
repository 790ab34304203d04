# Routing of the ptd level

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(CTS_DIR)/ptd.odb
set block [ord::get_db_block]

# Read the main mode's constraints with the tree built
# The wires are estimated first, so that the port budgets follow the
# tree's mean clock arrival.
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_MAIN)
set_propagated_clock [all_clocks]

# Print the slack and the time taken at each step
set start [clock seconds]
proc step {name} {
  global start
  puts [format "step %-22s %5d s  setup WNS %.3f ns  hold WNS %.3f ns" $name \
    [expr {[clock seconds] - $start}] [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Route globally
# No overflow is allowed: global_route stops on congestion, and the
# report shows where.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
step global_route

# Report the CCLK arrivals on the global routes
# The tree was balanced on placement estimates, and the ECO balances it
# again on the extracted routes. This is the first look at the routed
# clock: the earliest and latest register leaf, the SRAM clock pins and
# the latest leaves.
lassign [cclk_leaves [$block findNet cclk]] leaves macros
set arrivals [lmap figures [dict values $leaves] {lindex $figures 0}]
puts [format "CCLK at global route: %d leaves %.3f to %.3f ns, SRAM clock pins %.3f to %.3f ns" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}[dict values $macros]] [tcl::mathfunc::max {*}[dict values $macros]]]
set order [lsort -real -decreasing -index 1 [lmap {driver figures} $leaves {list [$driver getName] [lindex $figures 0]}]]
foreach entry [lrange $order 0 4] {
  puts [format "  late leaf %-56s %.3f ns" {*}$entry]
}

# Repair on the global routes
# Routed nets reach farther than the placement estimate, and some drivers
# then see slews of several ns. The design rules, setup and hold are
# repaired here at the slow corner, each followed by an incremental
# global route of the nets that changed. Setup keeps a margin of 0.5 ns:
# a run repaired to -0.11 ns here read -0.69 ns once extracted.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion_incremental.rpt
  estimate_parasitics -global_routing
}
repair_design
reroute
step repair_design

# Repair setup, then the design rules of the nets that the reroute moved
# An incremental reroute after setup repair once sent a 380 um net of a
# nand2_1 round a detour of 0.31 pF, a 2.9 ns slew that left setup at
# -0.70 ns after a repair that had reached its margin. Each round therefore
# repairs slews again on the new routes, and repeats while setup misses.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 0.5 -repair_tns 100
  reroute
  repair_design
  reroute
  step "repair_setup $round"
  if {[sta::worst_slack_cmd max] >= 0.0} {
    break
  }
}
repair_timing -hold -hold_margin 0.1
reroute
step repair_hold

# Judge the design at global route
# Detailed routing is most of the run, so it starts only with setup nearly
# met.
set limit [expr {[info exists ::env(GLOBAL_ROUTE_WNS_LIMIT)] ? $::env(GLOBAL_ROUTE_WNS_LIMIT) : -0.5}]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
tee -file $stage_dir/global_route.rpt -quiet [list report_checks -path_delay max -group_path_count 10 -format end]
tee -file $stage_dir/global_route.rpt -append -quiet [list report_checks -path_delay min -group_path_count 10 -format end]
tee -file $stage_dir/global_route.rpt -append -quiet [list report_checks -path_delay max -fields {slew cap fanout} -digits 3]
if {$setup_wns < $limit} {
  error [format "setup WNS %.3f ns at global route is below %.3f ns; see %s" $setup_wns $limit \
    $stage_dir/global_route.rpt]
}

# Repair antennas on the global routes
# The detailed routes come out longer than the global ones, so the repair
# keeps a margin of 40% below the kit's ratios.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement
step repair_antennas

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
step detailed_route

# Repair what antennas the detailed routes still break, and route again
# A round reroutes only the nets that the repair changed.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
  check_placement
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  step "antenna round $round"
}

# Write the routed design before anything reads parasitics back
# Extraction drops the router's patches, so the database and the DEF are
# written first.
global_connect
write_db $stage_dir/ptd.odb
write_def $stage_dir/ptd.def

# Count what is left
set antenna_nets [check_antennas]
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
  set drc_handle [open $stage_dir/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_handle]]
  close $drc_handle
}
set handle [open $stage_dir/route.rpt w]
puts $handle "setup_wns_global_route_ns [format %.3f $setup_wns]"
puts $handle "drc_violations $drc_count"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts [exec cat $stage_dir/route.rpt]
