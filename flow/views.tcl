# Hand-off views of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set part $::env(PART)
set_thread_count $thread_count

# Load one corner a session
# A Liberty view written with several corners loaded takes the slow
# clock-to-output at the fast corner too.
set corner slow
regexp {_(slow|fast)$} $part -> corner
read_kit $corner
read_db $::env(FINAL_DIR)/ptd.odb
set block [ord::get_db_block]

# Read a mode's constraints as after the tree
# For the Liberty views the driving cells are left out, because the timing
# model would otherwise count the clock port's driver into every arc.
proc read_mode {mode {drivers 1}} {
  global stage_dir
  set ::clock_tree_built 1
  set file constraints/ptd_$mode.sdc
  if {!$drivers} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set kept {}
    foreach line [split $text "\n"] {
      if {![string match set_driving_cell* [string trim $line]]} {
        lappend kept $line
      }
    }
    set file $stage_dir/ptd_${mode}_no_drivers.sdc
    set handle [open $file w]
    puts $handle [join $kept "\n"]
    close $handle
  }
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics
# The kit's extraction rules describe one RC corner, which serves both
# timing corners. They are read ahead of the constraints, whose port
# budgets follow the clock arrivals, and again after them, since a load
# that the constraints set is timed wrongly until they are read again.
proc read_parasitics {} {
  global stage_dir
  if {![file exists $stage_dir/ptd.spef]} {
    error "no parasitics in $stage_dir/ptd.spef"
  }
  read_spef $stage_dir/ptd.spef
}

switch -regexp -matchvar match $part {
  {^abstract$} {
    # Write the LEF abstract, its obstructions cut to the L
    # write_abstract_lef blocks the whole bounding box on every layer. Each
    # box is replaced by the two rectangles of the L, which an OVERLAP
    # layer repeats as the outline, so that the front end can use the
    # notch. TopMetal2 carries no shape of the block and is left to the
    # chip.
    write_abstract_lef -bloat_occupied_layers $stage_dir/ptd_box.lef
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set notch_x 0.0
    set notch_y $height
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
      set point [$points get $index]
      set x [expr {[$point getX] / double($dbu)}]
      set y [expr {[$point getY] / double($dbu)}]
      if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
      }
    }
    if {$notch_x == 0.0} {
      error "the die outline has no notch corner"
    }
    set l_rects [list "RECT 0 0 $width $notch_y ;" "RECT $notch_x $notch_y $width $height ;"]
    set handle [open $stage_dir/ptd_box.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set layer ""
    set in_obs 0
    foreach line $lines {
      set text [string trim $line]
      if {$text eq "OBS"} {
        set in_obs 1
        lappend out $line "    LAYER OVERLAP ;"
        foreach rect $l_rects {
          lappend out "     $rect"
        }
        continue
      }
      if {$in_obs && $text eq "END"} {
        set in_obs 0
      }
      if {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer ne "TopMetal2"} {
          lappend out $line
        }
        continue
      }
      if {$in_obs && [regexp {^RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1] \
        && $x1 == $width && $y1 == $height} {
        if {$layer ne "TopMetal2"} {
          foreach rect $l_rects {
            lappend out "     $rect"
          }
        }
        continue
      }
      if {$in_obs && $layer eq "TopMetal2"} {
        error "the abstract has a TopMetal2 shape: $text"
      }
      lappend out $line
    }
    set handle [open $stage_dir/ptd.lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp} $stage_dir/ptd.v
  }
  {^parasitics$} {
    # Extract with the kit's rules
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/ptd.spef
  }
  {^timing_(live|replay|shift)_(slow|fast)$} {
    # Time one mode at one corner on the extracted design
    set mode [lindex $match 1]
    read_parasitics
    read_mode $mode
    read_parasitics
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
    tee -file $stage_dir/timing_${mode}_$corner.rpt -quiet \
      [list report_checks -path_delay max -group_path_count 10 -format end]
    tee -file $stage_dir/timing_${mode}_$corner.rpt -append -quiet \
      [list report_checks -path_delay min -group_path_count 10 -format end]
    tee -file $stage_dir/timing_${mode}_$corner.rpt -append -quiet \
      [list report_checks -path_delay max -fields {slew cap fanout} -digits 3]
    tee -file $stage_dir/timing_${mode}_$corner.rpt -append -quiet \
      [list report_checks -path_delay min -fields {slew cap fanout} -digits 3]
    tee -file $stage_dir/timing_${mode}_$corner.rpt -append -quiet \
      [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    set handle [open $stage_dir/timing_${mode}_$corner.txt w]
    puts $handle [format "%-6s %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" \
      $mode $corner $setup $setup_tns $hold $hold_tns]
    close $handle
  }
  {^liberty_(slow|fast)$} {
    # Write the timing model of the main mode at this corner
    read_parasitics
    read_mode live 0
    read_parasitics
    write_timing_model -library_name ptd_$corner -cell_name ptd $stage_dir/ptd_$corner.lib
  }
  {^constraints_(live|replay|shift)$} {
    # Write each mode's constraints as the tool reads them after the tree
    set mode [lindex $match 1]
    read_parasitics
    read_mode $mode
    write_sdc -no_timestamp $stage_dir/ptd_$mode.sdc
  }
  default {
    error "unknown part $part"
  }
}
