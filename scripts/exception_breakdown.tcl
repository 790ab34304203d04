# Timing exceptions of one mode

source [file dirname [info script]]/../flow/setup.tcl
set mode $::env(MODE)
set sdc_file [file normalize $::env(SDC)]
set out_file $::env(OUT)
set_thread_count $thread_count

read_kit slow
read_db $::env(ODB)

# Name the exception commands
namespace eval breakdown {
  variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  variable other_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
  variable calls {}
  variable files {}
  variable failures {}
}

# Note a failure and go on
proc breakdown::fail {text} {
  variable failures
  lappend failures $text
  puts "exception breakdown: error: $text"
}

# Find the SDC line that made the current call
# The innermost frame in a file read through source is the line itself,
# or the line of the proc call that led to it.
proc breakdown::site {} {
  variable files
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file in $files} {
      return $file:[dict get $frame line]
    }
  }
  return ""
}

# Record a path exception and hold it back
proc breakdown::hold {command args} {
  variable calls
  lappend calls [list $command [site] $args]
}

# Record a constant or a disabled arc and apply it
proc breakdown::pass {command args} {
  variable calls
  lappend calls [list $command [site] $args]
  uplevel 1 [list ::sta::$command {*}$args]
}

# Note every file that the SDC reads
rename ::source ::breakdown::tcl_source
proc ::source {args} {
  lappend ::breakdown::files [file normalize [lindex $args end]]
  uplevel 1 [list ::breakdown::tcl_source {*}$args]
}

# Read the mode's constraints as after the tree
# Path exceptions are held back so that each can be measured on its own.
# No parasitics are read: which paths an exception covers follows from the
# netlist and the constraints alone.
foreach command $breakdown::path_commands {
  rename ::$command {}
  proc ::$command {args} "::breakdown::hold $command {*}\$args"
}
foreach command $breakdown::other_commands {
  rename ::$command {}
  proc ::$command {args} "::breakdown::pass $command {*}\$args"
}
set ::clock_tree_built 1
puts "exception breakdown: reading $sdc_file in $mode mode"
source $sdc_file
rename ::source {}
rename ::breakdown::tcl_source ::source
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Read every command of a file with its first line number
# A command runs until its braces, brackets and quotes are closed.
proc breakdown::commands {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
      set text $line
    } else {
      append text "\n" $line
    }
    if {[info complete $text] && [string index $text end] ne "\\"} {
      lappend found $first $text
      set text ""
    }
  }
  return [list $lines $found]
}

# Find the written reason of a command and its section heading
# The reason is the comment line right above the command. The section is
# the first line of the nearest block of two or more comment lines that
# follows a blank line.
proc breakdown::reason {lines number} {
  set at [expr {$number - 2}]
  set reason ""
  if {$at >= 0 && [regexp {^\s*#\s*(.*)$} [lindex $lines $at] -> text]} {
    set reason [string trim $text]
  }
  set section ""
  set paragraph {}
  while {$at >= 0} {
    if {![regexp {^\s*#} [lindex $lines $at]]} {
      incr at -1
      continue
    }
    set end $at
    while {$at > 0 && [regexp {^\s*#} [lindex $lines [expr {$at - 1}]]]} {
      incr at -1
    }
    set before [expr {$at == 0 ? "" : [string trim [lindex $lines [expr {$at - 1}]]]}]
    if {$end > $at && $before eq ""} {
      if {$end == $number - 2} {
        incr end -1
      }
      foreach line [lrange $lines $at $end] {
        regexp {^\s*#\s*(.*)$} $line -> text
        lappend paragraph [string trim $text]
      }
      set section [lindex $paragraph 0]
      break
    }
    incr at -1
  }
  return [list $reason $section [join [lrange $paragraph 1 end] " "]]
}

# Find every exception in the text of the files that were read
# An exception command must be the first word of a command at the top of
# its file; anywhere else it is a line that this script cannot parse.
set exception_names [concat $breakdown::path_commands $breakdown::other_commands unset_path_exceptions reset_path]
set pattern "\\m([join $exception_names |])\\M"
set text_sites [dict create]
foreach file $breakdown::files {
  lassign [breakdown::commands $file] lines commands
  foreach {number text} $commands {
    set command [string trimleft $text]
    if {[string index $command 0] eq "#" || ![regexp $pattern $command -> name]} {
      continue
    }
    if {![regexp {^(\S+)\s} "$command " -> first] || $first ne $name
        || $name ni [concat $breakdown::path_commands $breakdown::other_commands]
        || [regexp -all $pattern $command] > 1 || [string first ";" $command] >= 0} {
      breakdown::fail "[file tail $file]:$number: cannot parse this exception: [string range [string trim $command] 0 119]"
      continue
    }
    dict set text_sites $file:$number [breakdown::reason $lines $number]
  }
}

# Match the calls with the lines
set recorded [dict create]
foreach call $breakdown::calls {
  lassign $call command site arguments
  if {$site eq "" || ![dict exists $text_sites $site]} {
    breakdown::fail "$command was called from no exception line of the SDC ($site)"
    continue
  }
  dict incr recorded $site
}
dict for {site facts} $text_sites {
  if {![dict exists $recorded $site]} {
    breakdown::fail "[file tail [lindex [split $site :] 0]]:[lindex [split $site :] end]: exception line never ran"
  }
  if {[lindex $facts 0] eq ""} {
    breakdown::fail "[file tail [lindex [split $site :] 0]]:[lindex [split $site :] end]: exception has no written reason"
  }
}

# Name a list of objects briefly
proc breakdown::describe {objects} {
  if {[llength $objects] <= 2} {
    return [join [lmap object $objects {get_full_name $object}] " "]
  }
  set type object
  regexp {_p_(\w+)$} [lindex $objects 0] -> type
  return "[llength $objects] [string tolower $type]s"
}

# Split an exception's words into its path filter, its kind and its objects
proc breakdown::parse {command arguments} {
  set filter {}
  set kind [string map {set_ ""} $command]
  set objects {}
  set groups {}
  set scope ""
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set value [lindex $arguments [incr at]]
      lappend filter $word $value
      lappend objects $word $value
      append scope " $word [describe $value]"
    } elseif {$word eq "-group"} {
      set value [lindex $arguments [incr at]]
      lappend groups $value
      lappend objects $word $value
      append scope " $word [describe $value]"
    } elseif {$word in {-comment -name}} {
      incr at
    } else {
      append kind " $word"
    }
  }
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
  }
  return [list $filters $kind $objects [string trim $scope]]
}

# Sort an endpoint into register data pin, register reset pin, SRAM pin,
# port or other
# Other is a pin with no check where a bounded path stops: an antenna
# diode, or a gate input whose output a mode constant holds.
proc breakdown::endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[$pin instance] cell] name] in $::macro_names} {
    return sram
  }
  set roles {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    lappend roles [[$edges next] role]
  }
  $edges finish
  if {"recovery" in $roles || "removal" in $roles} {
    return reset
  }
  if {"setup" in $roles || "hold" in $roles} {
    return data
  }
  return other
}

# Collect the endpoints of every path that a filter selects
proc breakdown::endpoints {filters} {
  set pins [dict create]
  foreach filter $filters {
    foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 \
                   -endpoint_path_count 1 {*}$filter] {
      dict set pins [get_full_name [$end pin]] [$end pin]
    }
  }
  return $pins
}

# Apply the delay limits first
# A limit cuts no path, and it times paths from inputs that have no clock,
# which the other exceptions then cover as well.
foreach call $breakdown::calls {
  lassign $call command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::sta::$command {*}$arguments
  }
}
sta::worst_slack_cmd max

# Measure each exception on its own
set rows {}
set union [dict create]
set sum 0
set path_count 0
set other_count 0
foreach call $breakdown::calls {
  lassign $call command site arguments
  if {![dict exists $text_sites $site]} {
    continue
  }
  lassign [dict get $text_sites $site] reason section paragraph
  lassign [breakdown::parse $command $arguments] filters kind objects scope
  set where "[file tail [lindex [split $site :] 0]]:[lindex [split $site :] end]"
  set empty 0
  foreach {option value} $objects {
    if {![llength $value]} {
      breakdown::fail "$where: $option names nothing"
      set empty 1
    }
  }
  if {$empty} {
    continue
  }
  if {$command in $breakdown::other_commands} {
    incr other_count
    set target [join [lmap object [lindex $arguments end] {get_full_name $object}] " "]
    if {$target eq ""} {
      breakdown::fail "$where: $command names nothing"
    }
    set kind "[string map {set_ ""} $command] [join [lrange $arguments 0 end-1] " "]"
    lappend rows [list $section $paragraph $where $kind $target - {} $reason]
    continue
  }
  incr path_count
  if {![llength [lindex $filters 0]]} {
    breakdown::fail "$where: $command has no -from, -to or -through and would cover the whole design"
    continue
  }
  puts "exception breakdown: measuring $where $kind"
  set pins [breakdown::endpoints $filters]
  if {![dict size $pins]} {
    breakdown::fail "$where: $kind covers no endpoint"
  }
  set kinds [dict create data 0 reset 0 sram 0 port 0 other 0]
  dict for {name pin} $pins {
    set endpoint_kind [breakdown::endpoint_kind $pin]
    dict incr kinds $endpoint_kind
    dict set union $name $endpoint_kind
  }
  incr sum [dict size $pins]
  lappend rows [list $section $paragraph $where $kind $scope [dict size $pins] $kinds $reason]
}

# Apply the other exceptions and count the endpoints that stay timed
foreach call $breakdown::calls {
  lassign $call command site arguments
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    ::sta::$command {*}$arguments
  }
}
set timed [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [$end pin]] 1
}
if {![dict size $timed]} {
  breakdown::fail "no endpoint is timed"
}

# Write the mode's table
set handle [open $out_file w]
puts $handle "Mode $mode: [file tail $sdc_file], slow corner"
puts $handle ""
set format "%-18s %-36s %-42s %9s %6s %6s %5s %5s %6s  %s"
puts $handle [format $format Line Kind Scope Endpoints Data Reset SRAM Port Other Reason]
set last_section ""
foreach row $rows {
  lassign $row section paragraph where kind scope count kinds reason
  if {$section ne $last_section} {
    puts $handle "-- $section"
    if {$paragraph ne ""} {
      puts $handle "   $paragraph"
    }
    set last_section $section
  }
  if {$count eq "-"} {
    puts $handle [format $format $where $kind $scope - - - - - - $reason]
  } else {
    puts $handle [format $format $where $kind $scope $count {*}[dict values $kinds] $reason]
  }
}
set union_kinds [dict create data 0 reset 0 sram 0 port 0 other 0]
dict for {name endpoint_kind} $union {
  dict incr union_kinds $endpoint_kind
}
puts $handle [format $format "Distinct" "" "" [dict size $union] {*}[dict values $union_kinds] "each endpoint once"]
puts $handle ""
puts $handle "Mode $mode: [expr {$path_count + $other_count}] exceptions ($path_count path exceptions, $other_count constants),\
  endpoints summed over the exceptions $sum, distinct excepted endpoints [dict size $union] of [dict size $timed] timed"
puts $handle "totals $mode [expr {$path_count + $other_count}] $path_count $other_count $sum [dict size $union] [dict size $timed]"
foreach failure $breakdown::failures {
  puts $handle "FAIL $failure"
}
if {![llength $breakdown::failures]} {
  puts $handle "end"
}
close $handle
puts "exception breakdown: wrote $out_file"
if {[llength $breakdown::failures]} {
  exit 1
}
