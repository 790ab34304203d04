# Routing of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(CTS_DIR)/ptd.odb
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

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

# Judge the design at global route
# Detailed routing is most of the run, so it starts only with setup nearly
# met. Setup reads worse at global route than once extracted.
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
# Each diode is placed and routed incrementally by the repair itself.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
step repair_antennas

# Route in detail
set_thread_count $thread_count
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
step detailed_route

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
