# Liberty model against the flat block's port timing

set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

# Write the mode's constraints in the checked form
# The bounds on asynchronous ports are left out: the model gives such an
# input a setup arc against its capture clock that counts the clock
# latency, as for a clocked input, so both sides time it as clocked. The
# model session also takes cclk as its master clock and leaves out
# commands on the block's inner pins, which the model does not have.
proc write_constraints {mode model file} {
  set handle [open constraints/ptd_$mode.sdc]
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
    if {$skip} {
      set skip [expr {[string index $command end] eq "\\"}]
      continue
    }
    if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay)} $command]
        || ([string match "set_max_delay *" $command] && ![string match "*get_clocks*" $command])
        || ($model && [string match "*get_pins*" $command])
        || ($model && [string match "create_generated_clock -name cclk *" $command])} {
      set skip [expr {[string index $command end] eq "\\"}]
      continue
    }
    if {$model && $master ne ""} {
      set line [regsub -all {\mcclk\M} $line $master]
    }
    lappend kept $line
  }
  set handle [open $file w]
  puts $handle [join $kept "\n"]
  close $handle
  return $master
}

# Print progress as the session runs
proc progress {text} {
  puts "check_liberty: $::role $::mode $::corner: $text"
  flush stdout
}

# Measure every port
# Returns lines of: kind port edge clock value_ns. For an input, kind is
# setup or hold, the worst slack of the paths from the input's edge to
# checks against one clock, with the input at 0 against that same clock.
# For an output, kind is late or early, the arrival of the output's edge
# after the edge of the clock that launches it. clocks are the clocks on
# ports; alias maps an inner clock to its port clock.
proc measure_ports {clocks alias} {
  set lines {}
  set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]

  # Read each output's arrivals while no input has a clock
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach name $outputs {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach {kind side} {late max early min} {
        set found [dict create]
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]
              || [sta::find_clock $clock] eq "NULL"} {
            continue
          }
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
          if {[dict exists $alias $clock]} {
            set clock [dict get $alias $clock]
          }
          set key "$clock/$clock_edge"
          if {![dict exists $found $key]
              || ($side eq "max" && $time > [dict get $found $key])
              || ($side eq "min" && $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
        dict for {key time} $found {
          lappend lines [format "%s %s %s %s %.4f" $kind $name $edge $key $time]
        }
      }
    }
  }
  progress "[llength $outputs] outputs"

  # Launch every input from one clock at a time
  # An input delay without -add_delay replaces the one of the clock before.
  # An endpoint of the model checks an input against several clocks, so
  # several paths are taken at each.
  foreach launch $clocks {
    set_input_delay 0 -clock $launch [all_inputs -no_clocks]
    foreach name $inputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set worst [dict create]
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                            -group_path_count 10000 -endpoint_path_count 10] {
          set clock [$path_end target_clk]
          if {$clock eq "NULL" || $clock eq ""} {
            continue
          }
          set clock [sta::get_name $clock]
          if {[dict exists $alias $clock]} {
            set clock [dict get $alias $clock]
          }
          if {$clock ne $launch} {
            continue
          }
          set kind [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
          set slack [expr {[$path_end slack] * 1e9}]
          if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
          }
        }
        dict for {kind slack} $worst {
          lappend lines [format "%s %s %s %s %.4f" $kind $name $edge $launch $slack]
        }
      }
    }
    progress "[llength $inputs] inputs against $launch"
  }
  return $lines
}

# Set the common timing conditions
# No on-chip variation derate, since the model is written without one.
proc prepare {} {
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# Name the clocks on ports
proc port_clocks {alias} {
  set names {}
  foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    if {![dict exists $alias $name]} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Time one side
# The flat session (openroad) times the final database with the corner's
# SPEF, the model session (sta) a wrapper around one instance of the
# Liberty model. Both read the mode's constraints without driving cells
# and port budgets.
switch $role {
  flat {
    source [file dirname [info script]]/../flow/setup.tcl
    set_thread_count $thread_count

    # Read the kit at the corner, the typical one as the views stage reads it
    source [file dirname [info script]]/../flow/typical.tcl
    if {$corner eq "typical"} {
      read_kit_typical
    } else {
      read_kit $corner
    }
    read_db $::env(ODB)
    progress "database read"

    # Read the constraints, then the parasitics
    # A load that the constraints set is timed wrongly until the SPEF is
    # read again, so the SPEF comes last.
    set ::clock_tree_built 0
    set master [write_constraints $mode 0 $out_dir/flat.sdc]
    read_sdc $out_dir/flat.sdc
    read_spef $::env(SPEF)
    prepare
    progress "constraints and parasitics read"

    # Name the clocks, and take cclk as its master
    set alias [dict create]
    if {$master ne ""} {
      dict set alias cclk $master
    }
    set handle [open $out_dir/flat.txt w]
    foreach line [measure_ports [port_clocks $alias] $alias] {
      puts $handle $line
    }
    close $handle

    # Write the wrapper around one instance of the model
    set buses [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [sta::port_direction $port]
      if {$direction ni {input output}} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $direction $bit]
      } else {
        dict set buses $name [list [list $direction ""]]
      }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
      set direction [lindex $bits 0 0]
      if {[lindex $bits 0 1] eq ""} {
        lappend declarations "  $direction $base;"
      } else {
        set indices [lmap bit $bits {lindex $bit 1}]
        lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
      }
      lappend connections "    .$base\($base\)"
    }
    set handle [open $out_dir/wrapper.v w]
    puts $handle "module ptd_wrapper ([join [dict keys $buses] {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  ptd u_ptd ("
    puts $handle [join $connections ",\n"]
    puts $handle "  );"
    puts $handle "endmodule"
    close $handle
    progress "wrote [llength [dict keys $buses]] port groups"
  }
  model {
    read_liberty $::env(LIB)
    read_verilog $out_dir/wrapper.v
    link_design ptd_wrapper
    set ::clock_tree_built 0
    write_constraints $mode 1 $out_dir/model.sdc
    read_sdc $out_dir/model.sdc
    prepare
    progress "model and constraints read"
    set handle [open $out_dir/model.txt w]
    foreach line [measure_ports [port_clocks {}] {}] {
      puts $handle $line
    }
    close $handle
  }
  default {
    error "unknown role $role"
  }
}
progress "done"
