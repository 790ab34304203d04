# Timing report of one mode on a placed database

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set mode $::env(MODE)
set_thread_count $thread_count

read_kit slow
read_db $stage_dir/ptd.odb

# Count the warnings of the constraints as they are read
# A name that matches nothing is an error of the constraints.
set sdc_file $::env(SDC_FILE)
set log_file $stage_dir/timing_$mode.sdc.log
tee -file $log_file -quiet [list read_sdc $sdc_file]
set handle [open $log_file]
set sdc_log [read $handle]
close $handle
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* match)} $sdc_log]

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report the worst paths of every clock
proc write_reports {mode unmatched} {
  puts "mode $mode, slow corner, placement parasitics, ideal clocks"
  puts "constraint warnings: $unmatched names matched nothing"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -sort_by_slack
  foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -sort_by_slack -group_path_count 1 \
      -fields {fanout cap slew} -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
}
tee -file $stage_dir/timing_$mode.rpt -quiet [list write_reports $mode $unmatched]

# Report the worst setup slack of each clock for the summary
set summary [open $stage_dir/timing_$mode.summary w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary "$name setup none"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $summary "$name setup [format %.3f $slack]"
}
puts $summary "unmatched_names $unmatched"
close $summary

# List the worst paths of each clock, one line each, for the RTL owners
set handle [open $stage_dir/worst_paths_$mode.txt w]
puts $handle "# mode $mode, slow corner, placement parasitics, ideal clocks: slack start end"
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_delay max -to $clock -sort_by_slack \
    -group_path_count 15 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 0.5} {
      continue
    }
    puts $handle [format "%-8s %7.3f  %s -> %s" [get_name $clock] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $handle
puts [exec cat $stage_dir/timing_$mode.summary]
