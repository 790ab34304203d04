# Global placement of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(PDN_DIR)/ptd.odb
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

# Buffer every port at its pin, ahead of the constraints
# buffer_ports skips inputs under case analysis, so it runs before the SDC
# sets test_mode and scan_en.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Give every tied pin its own tie cell, in the fence of its load
# Synthesis ties each unit's constant pins to one cell, and registers
# without a reset tie their reset pin high, so a shared tie would spread
# one slow net across the unit.
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
set tie_joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set group [[$load getInst] getGroup]
      if {$load ne $iterm && $group ne "NULL"} {
        $group addInst $inst
        incr tie_joined
        break
      }
    }
  }
}
puts "tie cells joined to fences: $tie_joined"

# Read the main mode's constraints and the kit's wire model
read_sdc $::env(SDC_MAIN)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Place globally, timing-driven
# The placer's own repair buffers are dropped: they would join no fence.
# The repair in the next stage places its buffers with their fences.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Report the estimated slack
estimate_parasitics -placement
tee -file $stage_dir/global_place.rpt -quiet [list report_worst_slack -max]
tee -file $stage_dir/global_place.rpt -append -quiet [list report_tns]

# Join the new cells to the supplies
global_connect

write_db $stage_dir/ptd.odb
