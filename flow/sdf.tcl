# Delays of the final design for simulation

source [file dirname [info script]]/setup.tcl
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set_thread_count $thread_count

source [file dirname [info script]]/typical.tcl
if {$corner eq "typical"} {
  read_kit_typical
} else {
  read_kit $corner
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# Time the preset and clear arcs
# OpenSTA leaves their delays at zero unless asked, and the forced release
# of the clock switch runs through the clear of its live leg synchronizer.
set sta_preset_clear_arcs_enabled 1

# Read the live constraints as after the tree
# The switch test runs both legs, so the case analysis that holds the clock
# switch gates in live mode is left out.
set handle [open constraints/ptd_live.sdc]
set kept {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_case_analysis .*u_clock_switch\.} $line]} {
    puts "sdf: left out: [string trim $line]"
    continue
  }
  lappend kept $line
}
close $handle
set sdc_file $out_dir/ptd_live_both_legs_$corner.sdc
set handle [open $sdc_file w]
puts $handle [join $kept "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics again for the loads that the constraints set
read_spef $::env(SPEF)

# Write the delays
write_sdf -no_timestamp -digits 4 $out_dir/ptd_$corner.sdf
puts "sdf: wrote $out_dir/ptd_$corner.sdf"
