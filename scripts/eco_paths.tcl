# Setup and hold slack at the pins of the release 1.2 change
#
# Run from the repository root:
#   CORNER=fast MODE=live FINAL_DB=build/ptd/final/ptd.odb SPEF=build/ptd/views/ptd_rcmin.spef \
#     openroad -no_init -exit scripts/eco_paths.tcl
# It prints the worst setup (max) and hold (min) slack in ns at each data
# and reset pin that the change's description file moved onto a new net.

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_kit $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)
read_sdc constraints/ptd_$mode.sdc
set_propagated_clock [all_clocks]

# Report each pin's worst paths
set pins {
  spare_g07_dff_0/D spare_g07_dff_1/D u_clock_switch.u_rst_leg.first$_DFF_PN0_/D
  u_clock_switch.u_rst_leg.second$_DFF_PN0_/D u_clock_switch.live_allow$_DFF_NN0_/D
  u_clock_switch.live_allow$_DFF_NN0_/RESET_B u_clock_switch.live_pass$_DFFE_PN0P_/RESET_B
  u_clock_switch.memory_enable$_DFF_NN1_/RESET_B u_clock_switch.u_live_sync.first$_DFF_NN0_/D
}
foreach pin $pins {
  foreach kind {max min} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "$mode $corner $kind $pin: no timed path"
      continue
    }
    puts [format "%s %s %s %s slack %.3f" $mode $corner $kind $pin [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}
