# Spare-cell plan rules

# Read the plan
# A region is its name, its prefixes and whether only its own groups may
# cover its cells.
proc read_plan {file} {
  set plan [dict create cells {} flops {} regions {} domains {}]
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      radius - select - allowance {
        if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
          error "$file:$number: cannot read '$line'"
        }
        dict set plan [lindex $words 0] [lindex $words 1]
      }
      cell {
        if {[llength $words] != 4 || ![string is integer -strict [lindex $words 2]]} {
          error "$file:$number: cannot read '$line'"
        }
        dict lappend plan cells [lrange $words 1 3]
      }
      flop {
        if {[llength $words] != 3 || ![string is integer -strict [lindex $words 2]]} {
          error "$file:$number: cannot read '$line'"
        }
        dict lappend plan flops [lrange $words 1 2]
      }
      domains {
        if {[llength $words] < 2} {
          error "$file:$number: cannot read '$line'"
        }
        dict set plan domains [lrange $words 1 end]
      }
      region {
        set own [expr {[lindex $words 2] eq "own"}]
        set prefixes [lrange $words [expr {2 + $own}] end]
        if {[llength $prefixes] == 0} {
          error "$file:$number: cannot read '$line'"
        }
        dict lappend plan regions [list [lindex $words 1] $prefixes $own]
      }
      default {
        error "$file:$number: cannot read '$line'"
      }
    }
  }
  close $handle
  foreach key {radius select allowance cells flops domains regions} {
    if {![dict exists $plan $key] || [dict get $plan $key] eq ""} {
      error "$file: the plan has no $key"
    }
  }
  return $plan
}

# A logic cell is any standard cell but buffers, delay cells, ties, fill and
# diodes
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_tie* sg13g2_fill* sg13g2_decap* sg13g2_antennanp} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Find the region of an instance by its unit's name prefix
# The prefixes are compared literally with the name's leading characters,
# after the database's escapes are taken out of the name.
proc region_of {name regions} {
  set plain [string map {\\ ""} $name]
  set index 0
  foreach region $regions {
    foreach prefix [lindex $region 1] {
      if {[string equal -length [string length $prefix] $prefix $plain]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

# Whether a group of one region may serve a cell of another
proc admissible {cell_region group_region regions} {
  return [expr {$cell_region == $group_region || $cell_region < 0 || ![lindex $regions $cell_region 2]}]
}
