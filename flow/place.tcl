# Placement of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(GLOBAL_PLACE_DIR)/ptd.odb
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

# Read the main mode's constraints and the kit's wire model
read_sdc $::env(SDC_MAIN)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/route_layers.tcl

# Print the slack and the time taken at each step
set start [clock seconds]
proc step {name} {
  global start
  estimate_parasitics -placement
  puts [format "step %-22s %5d s  worst setup slack %.3f ns" $name \
    [expr {[clock seconds] - $start}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
step global_placement

# Put each new cell in the fence that it was placed in
# The resizer's buffers join no group, and the legalizer would otherwise
# push those inside a tile out of it.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Legalize the global placement
# Cells that the placer left over an SRAM or in a halo may move far, so
# the legalizer gets room to take them to the nearest free row.
detailed_placement -max_displacement {1000 600}
step legalize

# Repair slew, capacitance and fanout
# scan_en and test_mode are released from their case analysis for this
# step only, so that their nets across the die get buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "repair buffers joined to fences: [join_fences]"
detailed_placement -max_displacement {1000 600}
step repair_design

# Find chains of single-load buffers that timing repair strung on a path
proc buffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
          [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend names [$inst getName] [[lindex $loads 0] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Repair the setup paths
# repair_timing can string dozens of buffers on a side path and then fail
# on it; those chains are removed, and the next repair rebuffers the nets.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
set chains [buffer_chains]
puts "buffers in chains removed: [llength $chains]"
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
puts "timing buffers joined to fences: [join_fences]"
detailed_placement -max_displacement {1000 600}
step repair_timing

# Repair what legalization stretched, and legalize again
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -skip_buffering
puts "repair buffers joined to fences: [join_fences]"
detailed_placement -max_displacement {1000 600}
optimize_mirroring
step final
check_placement -verbose

# Join the new cells to the supplies
global_connect

write_db $stage_dir/ptd.odb
write_verilog $stage_dir/ptd.v

# Report the utilization over the L
lassign [instance_areas] cell_area macro_area
set core_area [polygon_area [$block getCoreAreaPolygon]]
set handle [open $stage_dir/place.rpt w]
puts $handle "instances [llength [$block getInsts]]"
puts $handle "cell_area_mm2 [format %.4f [expr {$cell_area / 1.0e6}]]"
puts $handle "macro_area_mm2 [format %.4f [expr {$macro_area / 1.0e6}]]"
puts $handle "core_area_mm2 [format %.4f [expr {$core_area / 1.0e6}]]"
puts $handle "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $handle

# Estimate routing congestion, without keeping the routes
# Long nets without a tree yet, such as the clocks, are left out.
set route_log $stage_dir/route_estimate.log
tee -file $route_log -quiet [list global_route -allow_congestion -verbose \
  -skip_large_fanout_nets 500 -congestion_iterations 10 \
  -congestion_report_file $stage_dir/congestion.rpt]
set handle [open $route_log]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> usage max_h max_v overflow]} {
  error "no congestion summary in the global-route estimate"
}
set handle [open $stage_dir/place.rpt a]
puts $handle "route_usage_pct $usage"
puts $handle "route_overflow $overflow"
close $handle
