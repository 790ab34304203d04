# Hand-off views of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set part $::env(PART)
set_thread_count $thread_count

# Name each corner's RC corner and library voltage and temperature
# Sign-off times the slow corner with maximum RC, the typical corner with
# nominal RC and the fast corner with minimum RC.
set rc_corner [dict create slow rcmax typical rcnom fast rcmin]
set corner_pvt [dict create slow "1.08 V, 125 C" typical "1.20 V, 25 C" fast "1.32 V, -40 C"]
set corner_vdd [dict create slow 1.08 typical 1.20 fast 1.32]
source [file dirname [info script]]/typical.tcl

# Read the kit at one corner
proc read_corner {corner} {
  if {$corner eq "typical"} {
    read_kit_typical
  } else {
    read_kit $corner
  }
}

# Read the extracted parasitics of a corner
proc read_parasitics {corner} {
  global stage_dir rc_corner
  set file $stage_dir/ptd_[dict get $rc_corner $corner].spef
  if {![file exists $file]} {
    error "no parasitics in $file"
  }
  read_spef $file
}

# Read a mode's constraints as after the tree
# For the Liberty views the driving cells are left out, because the timing
# model would otherwise count the clock port's driver into every arc. The
# model relates its arcs only to clocks on its ports and drops those of
# cclk, whose source is the clock switch output, so cclk is taken as its
# master clock there: a combinational generated clock has its master's
# waveform, and its latency runs through the same switch cells. The model
# sets the port budgets aside, so they are read against the ideal clock.
# Each session writes its constraints under its own part's name: the live
# sessions of two corners, run side by side with one shared file, once gave
# a live typical model without a single arc.
proc read_mode {mode {model 0}} {
  global stage_dir
  set ::clock_tree_built [expr {!$model}]
  set file constraints/ptd_$mode.sdc
  if {$model} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set master ""
    foreach line [split $text "\n"] {
      set words [string trim $line]
      if {[string match "create_generated_clock -name cclk *" $words]} {
        set master [lindex $words [lsearch -exact $words -master_clock]+1]
      }
    }
    set kept {}
    set skip 0
    foreach line [split $text "\n"] {
      set command [string trim $line]
      if {$skip || [string match "create_generated_clock -name cclk *" $command]} {
        set skip [expr {[string index $command end] eq "\\"}]
        continue
      }
      if {[string match set_driving_cell* $command]} {
        continue
      }
      if {$master ne ""} {
        set line [regsub -all {\mcclk\M} $line $master]
      }
      lappend kept $line
    }
    set file $stage_dir/${::part}_model.sdc
    set handle [open $file w]
    puts $handle [join $kept "\n"]
    close $handle
  }
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# Put each pin's timing groups in one fixed order
# write_timing_model keeps an input's setup and hold margins, and an
# output's clocked delays, in a map keyed by the address of the clock edge
# (MakeTimingModel's ClockEdgeDelays), and writes the groups in that map's
# order. The addresses follow the session's heap, which the environment
# alone moves (Tcl copies it into the heap at start-up): the same database
# at the same thread count gave rst_core_n's setup_rising and setup_falling
# groups of the shift models in either order. Each run of adjacent timing()
# groups is therefore sorted on its related pin (none for a clock's tree
# path), its timing type and then its whole text.
proc sort_timing_groups {text} {
  set lines [split $text "\n"]
  set out {}
  set run {}
  set count [llength $lines]
  set index 0
  while {$index < $count} {
    set line [lindex $lines $index]
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set block [list $line]
      set depth 1
      incr index
      while {$depth > 0} {
        if {$index >= $count} {
          error "a timing group of the timing model does not close"
        }
        set inner [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $inner] - [regexp -all {\}} $inner]}]
        lappend block $inner
        incr index
      }
      set body [join $block "\n"]
      set related ""
      set type ""
      regexp {\n\s*related_pin : "([^"]*)";} $body -> related
      regexp {\n\s*timing_type : ([^;]*);} $body -> type
      if {$type eq ""} {
        error "a timing group of the timing model has no timing type:\n$body"
      }
      lappend run [list "$related $type" $body]
      continue
    }
    foreach item [lsort -index 0 [lsort -index 1 $run]] {
      lappend out [lindex $item 1]
    }
    set run {}
    lappend out $line
    incr index
  }
  foreach item [lsort -index 0 [lsort -index 1 $run]] {
    lappend out [lindex $item 1]
  }
  return [join $out "\n"]
}

# Put a comment block at the head of a written file
proc prepend_header {file lines prefix {first ""} {last ""}} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  if {$first ne ""} {
    puts $handle $first
  }
  foreach line $lines {
    puts $handle [string trimright "$prefix $line"]
  }
  if {$last ne ""} {
    puts $handle $last
  }
  puts -nonewline $handle $text
  close $handle
}

switch -regexp -matchvar match $part {
  {^abstract$} {
    read_kit slow
    read_db $::env(FINAL_DIR)/ptd.odb
    set block [ord::get_db_block]

    # Find the L: the die and the notch's inner corner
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

    # Write the LEF abstract and cut its obstructions to the L
    # write_abstract_lef blocks the whole bounding box on every layer that
    # holds a shape. The abstract keeps Metal1 to Metal5, each as the two
    # rectangles of the L, with an OVERLAP outline of the same shape, so
    # that the front end can use the notch. TopMetal1 holds only the grid,
    # whose straps are the supply pins, so it gets no obstruction; nor do
    # the base layers, which no router uses. TopMetal2 belongs to the chip:
    # write_abstract_lef obstructs it although the block has no shape there
    # (the hand-off step checks the GDS), and no pin may use it.
    write_abstract_lef -bloat_occupied_layers $stage_dir/ptd_box.lef
    set handle [open $stage_dir/ptd_box.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5}
    set out {}
    set layer ""
    set in_obs 0
    set seen {}
    foreach line $lines {
      set text [string trim $line]
      if {!$in_obs && [regexp {^LAYER TopMetal2 ;$} $text]} {
        error "the abstract has a TopMetal2 pin"
      }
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
      if {!$in_obs} {
        lappend out $line
        continue
      }
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer in $obstructed} {
          lappend out $line
          lappend seen $layer
        }
        continue
      }
      if {$layer ni $obstructed} {
        continue
      }
      if {[regexp {^RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1] \
        && $x1 == $width && $y1 == $height} {
        foreach rect $l_rects {
          lappend out "     $rect"
        }
        continue
      }
      error "the abstract has an obstruction other than the bounding box on $layer: $text"
    }
    if {[lsort $seen] ne [lsort $obstructed]} {
      error "the abstract obstructs [lsort $seen], not [lsort $obstructed]"
    }

    # Check the supply pins: every TopMetal1 shape of the grid
    foreach net {VDD VSS} {
      set start [lsearch -exact $out "  PIN $net"]
      set stop [lsearch -exact $out "  END $net"]
      set body [lrange $out $start $stop]
      if {$start < 0 || [lsearch -regexp $body {LAYER TopMetal1 ;}] < 0} {
        error "the abstract has no TopMetal1 pin for $net"
      }
    }
    set handle [open $stage_dir/ptd.lef w]
    puts $handle "# ptd abstract: L outline, pins, Metal1 to Metal5 obstructions, TopMetal1 grid as supply pins"
    puts $handle "# Generated by flow/views.tcl (make views) from the final database; do not edit"
    puts -nonewline $handle [join $out "\n"]
    close $handle

    # Write the netlist, without fill, as a simulation reads it
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp} $stage_dir/ptd.v
  }
  {^parasitics$} {
    read_kit slow
    read_db $::env(FINAL_DIR)/ptd.odb

    # Extract with the kit's rules
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/ptd_rcnom.spef

    # Scale the capacitance to the maximum and minimum RC corners
    # The kit's rules describe one RC corner, the nominal one. Sign-off
    # makes its maximum and minimum RC corners from it by scaling every
    # capacitance, which the SPEF's capacitance unit carries.
    set handle [open $stage_dir/ptd_rcnom.spef]
    set text [read $handle]
    close $handle
    if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
      error "the SPEF has no capacitance unit of 1 PF"
    }

    # Date the SPEF by the checkout's commit
    # write_spef stamps the time of the session, so two builds of the same
    # database gave SPEFs that differed in that line alone.
    set date [exec -ignorestderr env TZ=UTC git log -1 --date=format-local:%H:%M:%S\ %A\ %B\ %d,\ %Y --format=%cd]
    if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"$date\"\n" text]} {
      error "the SPEF has no date line"
    }
    set handle [open $stage_dir/ptd_rcnom.spef w]
    puts -nonewline $handle $text
    close $handle
    foreach {rc scale} [list rcmax $::env(RC_MAX_SCALE) rcmin $::env(RC_MIN_SCALE)] {
      set handle [open $stage_dir/ptd_$rc.spef w]
      puts -nonewline $handle [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
      close $handle
    }
  }
  {^liberty_(live|replay|shift)_(slow|typical|fast)$} {
    # Write the timing model of one mode at one corner
    # The corner's parasitics are read after the constraints, since a load
    # that the constraints set is timed wrongly until they are read again.
    lassign $match -> mode corner
    read_corner $corner
    read_db $::env(FINAL_DIR)/ptd.odb
    read_mode $mode 1
    read_parasitics $corner
    set file $stage_dir/ptd_${mode}_$corner.lib
    write_timing_model -library_name ptd_${mode}_$corner -cell_name ptd $file

    # Make the supply ports power and ground pins
    # write_timing_model gives them as signal inputs, which the LEF's
    # supply pins and a top's netlist do not match.
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {net type} {VDD primary_power VSS primary_ground} {
      set pin "    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
      set index [string first $pin $text]
      if {$index < 0 || [string first $pin $text [expr {$index + 1}]] >= 0} {
        error "the timing model has no single supply input $net"
      }
      set text [string replace $text $index [expr {$index + [string length $pin] - 1}] \
        "    pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : $net;\n    \}"]
    }
    set index [string first "\n  nom_voltage " $text]
    if {$index < 0} {
      error "the timing model has no nominal voltage"
    }
    set index [string first "\n" $text [expr {$index + 1}]]
    set text [string replace $text $index $index \
      "\n  voltage_map (VDD, [dict get $corner_vdd $corner]);\n  voltage_map (VSS, 0.0);\n"]
    set groups [regexp -all {\n\s*timing\(\) \{\n} $text]
    set text [sort_timing_groups $text]
    if {[regexp -all {\n\s*timing\(\) \{\n} $text] != $groups} {
      error "sorting the timing groups changed their number"
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    set rc [dict get $rc_corner $corner]
    prepend_header $file [list \
      "ptd timing model, $mode mode, $corner corner ([dict get $corner_pvt $corner]), $rc parasitics" \
      "Generated by flow/views.tcl (make views) from the final database; do not edit." \
      "Standard cells: [file tail $cell_lib($corner)]; SRAMs: the kit's sg13g2_sram views" \
      "at the same corner. Constraints: constraints/ptd_$mode.sdc without driving cells," \
      "cclk taken as its master clock at the clock port. Arcs carry no on-chip variation" \
      "derate: apply the 5% derates where this model is read. Clock-to-output is the late" \
      "arrival only. Inputs that the constraints bound as asynchronous get setup arcs that" \
      "count the clock latency, as clocked inputs do." \
      ] " *" "/*" " */"
  }
  {^timing_(live|replay|shift)_(slow|fast)$} {
    # Time one mode at one corner on the extracted design
    # The parasitics are read ahead of the constraints, whose port budgets
    # follow the clock arrivals, and again after them, since a load that the
    # constraints set is timed wrongly until they are read again.
    lassign $match -> mode corner
    read_kit $corner
    read_db $::env(FINAL_DIR)/ptd.odb
    read_parasitics $corner
    read_mode $mode
    read_parasitics $corner
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
    set report $stage_dir/timing_${mode}_$corner.rpt
    tee -file $report -quiet \
      [list report_checks -path_delay max -group_path_count 10 -format end]
    tee -file $report -append -quiet \
      [list report_checks -path_delay min -group_path_count 10 -format end]
    tee -file $report -append -quiet \
      [list report_checks -path_delay max -fields {slew cap fanout} -digits 3]
    tee -file $report -append -quiet \
      [list report_checks -path_delay min -fields {slew cap fanout} -digits 3]
    tee -file $report -append -quiet \
      [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    set handle [open $stage_dir/timing_${mode}_$corner.txt w]
    puts $handle [format "%-6s %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" \
      $mode $corner $setup $setup_tns $hold $hold_tns]
    close $handle

    # Write the mode's constraints as read after the tree
    # Each port budget names the register nearest the mean clock arrival at
    # the slow corner as its reference pin.
    if {$corner eq "slow"} {
      set file $stage_dir/ptd_$mode.sdc
      write_sdc -no_timestamp $file
      prepend_header $file [list \
        "ptd constraints, $mode mode, as read after the clock tree (slow corner, rcmax)" \
        "Generated by flow/views.tcl (make views) from constraints/ptd_$mode.sdc; do not edit" \
        ] "#"
    }
  }
  {^handoff$} {
    # Gather the hand-off into one folder
    # Built files are hard links where the file system allows, else copies;
    # files of the checkout are copies.
    set handoff_dir $::env(HANDOFF_DIR)
    file mkdir $handoff_dir
    foreach file [glob -nocomplain -directory $handoff_dir *] {
      file delete $file
    }
    set files [list \
      ptd.gds $::env(FINAL_DIR)/ptd.gds "layout with fill, top cell ptd (finish stage)" \
      ptd.lef $stage_dir/ptd.lef "abstract: L outline, pins, Metal1 to Metal5 obstructions, TopMetal1 supply pins" \
      ptd.v $stage_dir/ptd.v "netlist without fill cells and antenna diodes" \
      ptd_rcmax.spef $stage_dir/ptd_rcmax.spef \
        "parasitics, kit's rules with capacitance x$::env(RC_MAX_SCALE): maximum RC, with the slow corner" \
      ptd_rcnom.spef $stage_dir/ptd_rcnom.spef \
        "parasitics, kit's rules as extracted: nominal RC, with the typical corner" \
      ptd_rcmin.spef $stage_dir/ptd_rcmin.spef \
        "parasitics, kit's rules with capacitance x$::env(RC_MIN_SCALE): minimum RC, with the fast corner" \
      ]
    foreach mode {live replay shift} {
      foreach corner {slow typical fast} {
        lappend files ptd_${mode}_$corner.lib $stage_dir/ptd_${mode}_$corner.lib \
          "timing model, $mode mode, $corner corner ([dict get $corner_pvt $corner]),\
          [dict get $rc_corner $corner] parasitics"
      }
    }
    foreach mode {live replay shift} {
      lappend files ptd_$mode.sdc $stage_dir/ptd_$mode.sdc \
        "constraints of $mode mode as read after the clock tree, self-contained" \
        ptd_${mode}_source.sdc constraints/ptd_$mode.sdc \
        "constraints/ptd_$mode.sdc; sources the sign-off command's port budget helper"
    }
    lappend files ptd_live_pins.txt flow/live_pins.txt "live trace port pin order (flow/live_pins.txt)"
    set listed {}
    foreach {name source description} $files {
      if {![file exists $source] || [file size $source] == 0} {
        error "the hand-off lacks $source"
      }
      if {[regexp {^(flow|constraints)/} $source] || [catch {file link -hard $handoff_dir/$name $source}]} {
        file copy $source $handoff_dir/$name
      }
      lappend listed $name [regsub -all {\s+} $description " "]
    }
    prepend_header $handoff_dir/ptd_live_pins.txt \
      [list "Copied from flow/live_pins.txt by flow/views.tcl (make views); do not edit"] "#"

    # Check the GDS: its top cell, and no shape on TopMetal2 (134/*)
    set gds_summary [exec $::env(PYTHON_EXE) -c \
      "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv\[1\]);\
      top = layout.top_cells();\
      shapes = sum(top\[0\].begin_shapes_rec(index).at_end() == False\
        for index in layout.layer_indexes() if layout.get_info(index).layer == 134) if top else 0;\
      print(' '.join(cell.name for cell in top), shapes)" $handoff_dir/ptd.gds]
    if {$gds_summary ne "ptd 0"} {
      error "the GDS should have the one top cell ptd and no TopMetal2 layer with shapes, not: $gds_summary"
    }

    # Write the manifest: the commit of the checkout, and each file's digest
    # A checkout with changes, or files that git does not track, is dirty.
    set commit [exec -ignorestderr git rev-parse HEAD]
    if {[exec -ignorestderr git status --porcelain] ne ""} {
      append commit " (dirty)"
    }
    set handle [open $handoff_dir/manifest.txt w]
    puts $handle "# ptd hand-off manifest"
    puts $handle "# Generated by flow/views.tcl (make views); do not edit"
    puts $handle "commit $commit"
    puts $handle "database [lindex [exec sha256sum $::env(FINAL_DIR)/ptd.odb] 0] final/ptd.odb"
    puts $handle ""
    puts $handle "# sha256 bytes file: contents"
    foreach {name description} $listed {
      set digest [lindex [exec sha256sum $handoff_dir/$name] 0]
      puts $handle "$digest [file size $handoff_dir/$name] $name: $description"
    }
    close $handle
  }
  default {
    error "unknown part $part"
  }
}
