# Pin placement by interface

# Give each pin the minimum width and an area above the layer minimum
set pin_width 0.2
set pin_length 1.0

# Expand a bus or a single port into bit names, lowest bit first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Place one pin with its centre at a point on an edge
# The edge names the side of the block that the pin faces.
proc edge_pin {name edge along at} {
  global pin_width pin_length
  set half [expr {$pin_length / 2.0}]
  switch $edge {
    south { set layer Metal2; set size [list $pin_width $pin_length]; set xy [list $along [expr {$at + $half}]] }
    north { set layer Metal2; set size [list $pin_width $pin_length]; set xy [list $along [expr {$at - $half}]] }
    east  { set layer Metal3; set size [list $pin_length $pin_width]; set xy [list [expr {$at - $half}] $along] }
    west  { set layer Metal3; set size [list $pin_length $pin_width]; set xy [list [expr {$at + $half}] $along] }
  }
  place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -placed_status
}

# Spread pins evenly over a span of an edge, on the edge's track grid
proc spread_pins {names edge at from to} {
  set grid [expr {$edge eq "south" || $edge eq "north" ? 0.48 : 0.42}]
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  if {$step < 2 * $grid} {
    error "[llength $names] pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$grid * round(($from + [incr index] * $step) / $grid)}]
    edge_pin $name $edge $along $at
  }
}

# Replay, refill, clk_mem and the core and refill resets on the south edge
# They use the span between tiles 0 and 1 and the record FIFO, where routes
# can climb into the hub.
set south_pins [concat \
  [port_bits replay_data*] [port_bits replay_valid] [port_bits replay_ready] \
  [port_bits rst_core_n] [port_bits clk_mem] [port_bits rst_mem_n] \
  [port_bits refill_req_*] [port_bits refill_rsp_valid] [port_bits refill_rsp_ready] \
  [port_bits refill_rsp_last] [port_bits refill_rsp_data*]]
spread_pins $south_pins south 0 \
  [expr {$core_left + $sram_width + 2 * $halo}] [expr {$core_right - $queue_width - 2 * $halo}]

# Record port, register port, hclk and rst_host_n on the east edge
# They sit between the record FIFO and tiles 2 and 3.
set east_pins [concat \
  [port_bits rec_data*] [port_bits rec_valid] [port_bits rec_ready] \
  [port_bits hclk] [port_bits rst_host_n] \
  [port_bits reg_req] [port_bits reg_write] [port_bits reg_addr*] [port_bits reg_wdata*] \
  [port_bits reg_ack] [port_bits reg_rdata*]]
spread_pins $east_pins east $die_width \
  [expr {$core_bottom + $queue_height + 2 * $halo}] [expr {$east_bottom - 2 * $halo}]

# Test pins on the north edge of the east arm, east of the byte queue
set north_pins [concat [port_bits test_mode] [port_bits scan_en] [port_bits sclk] \
  [port_bits scan_in*] [port_bits scan_out*]]
spread_pins $north_pins north $die_height \
  [expr {$hub_left + $queue_width + 2 * $halo}] [expr {$core_right - 2 * $halo}]

# Live port on the notch edges, in the order of the hand-off file
set live_file [file dirname [info script]]/live_pins.txt
set handle [open $live_file]
set live_lines [split [read $handle] "\n"]
close $handle
set live_count(notch_east) 0
set live_count(notch_south) 0
set live_names {}
foreach line $live_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2} {
    error "cannot read the live pin line '$line'"
  }
  lassign $line edge name
  if {[llength [get_ports -quiet $name]] != 1} {
    error "the live pin file names $name, which is not a port"
  }
  switch $edge {
    notch_east {
      set along [expr {0.42 * round(($notch_y + 10.0 + 4.2 * $live_count(notch_east)) / 0.42)}]
      edge_pin $name west $along $notch_width
    }
    notch_south {
      set along [expr {0.48 * round(($notch_width - 10.0 - 4.8 * $live_count(notch_south)) / 0.48)}]
      edge_pin $name north $along $notch_y
    }
    default {
      error "unknown edge $edge in the live pin file"
    }
  }
  incr live_count($edge)
  lappend live_names $name
}

# Check that every port has a place
set placed [concat $south_pins $east_pins $north_pins $live_names]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $placed $name] < 0} {
    error "port $name has no pin place"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is placed twice"
}
puts "pins: [llength $south_pins] south, [llength $east_pins] east, [llength $north_pins] north, [llength $live_names] on the notch"
