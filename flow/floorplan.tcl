# Floorplan of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set synth_dir $::env(SYNTH_DIR)
set_thread_count $thread_count

read_kit slow
read_verilog $synth_dir/ptd.v
link_design ptd
set block [ord::get_db_block]

# Swap every register for its scan twin
# scan_replace must run ahead of the power grid, which it cannot cross in this kit.
# The scan enables join scan_en now; the chains are stitched after placement.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"

# Sum the cell and macro areas
lassign [instance_areas] cell_area macro_area

# Size the L for the starting utilization
# The first cut is a 2460 x 1640 um box less an 880 x 764 um notch, with the
# core 20 um inside every edge. The die scales by s so that the cells and
# macros fill 53% of the L-shaped core:
#   (2460 s - 40) (1640 s - 40) - (880 s) (764 s) = (cells + macros) / 0.53
set utilization 0.53
set margin 20.0
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {2460.0 * 1640.0 - 880.0 * 764.0}]
set b [expr {-2.0 * $margin * (2460.0 + 1640.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set scale [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the box to 6.72 um in height, so that both sides stay on the
# Metal2 and Metal3 track pitches at exactly 3:2
set die_height [expr {6.72 * round(1640.0 * $scale / 6.72)}]
set die_width [expr {1.5 * $die_height}]
set notch_width [expr {0.48 * round(880.0 * $scale / 0.48)}]
set notch_height [expr {0.42 * round(764.0 * $scale / 0.42)}]
set notch_y [expr {$die_height - $notch_height}]

# Check that the walker tiles, the byte queue and the record FIFO fit the L
# A tile pair is two data SRAMs, two tag SRAMs, two 100 um channels and the
# 20 um between the tag SRAMs.
set data_height 191.34
set tag_height 64.36
set sram_width 784.48
set queue_width 685.49
set queue_height 219.77
set channel 100.0
set tag_gap 20.0
set halo 20.0
set pair_height [expr {2 * ($data_height + $channel + $tag_height) + $tag_gap}]
set south_arm_core [expr {$notch_y - 2 * $margin}]
set east_arm_core [expr {$die_height - 2 * $margin}]
if {$south_arm_core < $pair_height + $halo} {
  error "the south arm ($south_arm_core um of core) cannot hold a tile pair ($pair_height um)"
}
if {$east_arm_core < $pair_height + 2 * $queue_height + 6 * $halo} {
  error "the east arm ($east_arm_core um of core) cannot stack the byte queue, a tile pair and the record FIFO"
}

# Draw the die as a six-point polygon
# initialize_floorplan takes the L directly and makes rows only inside the
# core polygon, so the notch gets no row.
set die_polygon [list \
  0 0  $die_width 0  $die_width $die_height \
  $notch_width $die_height  $notch_width $notch_y  0 $notch_y]
set core_polygon [list \
  $margin $margin  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
  [expr {$notch_width + $margin}] [expr {$die_height - $margin}] \
  [expr {$notch_width + $margin}] [expr {$notch_y - $margin}] \
  $margin [expr {$notch_y - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# Let the notch's placement blockage count for nothing in the fences
# Polygon mode also draws a placement blockage and routing obstructions on
# every layer over the notch. The global placer counts every placement
# blockage of the die against each fence region, which leaves a fence no
# free area. The notch has no rows, so the blockage is opened to full
# density; the obstructions stay.
foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 100.0
}

# Lay tracks on the cells' grid
# The kit's own tracks miss the cell pins; these pitches keep detailed routing short.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the core edges back as snapped to the rows
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Take the hub's west edge from the core polygon, which is snapped to the sites
set hub_left $core_right
set points [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getY] == [$core yMax] && [$point getX] / 1000.0 < $hub_left} {
    set hub_left [expr {[$point getX] / 1000.0}]
  }
}

# Name a stream's unit as the netlist spells it
# The flattened names keep the generate index escaped, as u_stream\[0\].u_walker.
proc stream_unit {stream unit} {
  return "u_stream\\\[$stream\\\].$unit"
}

# Place a macro by its instance name
# Orientation R0 has the pins on the south edge, MX on the north edge.
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no macro instance $name"
  }
  set x [expr {0.005 * round($x / 0.005)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# Stack the tiles of an arm from one edge
# The data SRAM and the tag SRAM of a tile face each other across its
# channel, and the two tiles stand back to back at their tag SRAMs. With
# from_top set, the stack starts at the top and the order runs downward.
proc place_tile_pair {x y from_top lower upper} {
  global data_height tag_height channel tag_gap
  if {$from_top} {
    set y [expr {$y - (2 * ($data_height + $channel + $tag_height) + $tag_gap)}]
  }
  set tag_lower [expr {$y + $data_height + $channel}]
  set tag_upper [expr {$tag_lower + $tag_height + $tag_gap}]
  set data_upper [expr {$tag_upper + $tag_height + $channel}]
  place_sram [stream_unit $lower u_cache.u_data.u_macro] $x $y MX
  place_sram [stream_unit $lower u_cache.u_tag.u_macro] $x $tag_lower R0
  place_sram [stream_unit $upper u_cache.u_tag.u_macro] $x $tag_upper MX
  place_sram [stream_unit $upper u_cache.u_data.u_macro] $x $data_upper R0
  return [list [expr {$y + $data_height}] $tag_lower [expr {$tag_upper + $tag_height}] $data_upper]
}

# Put tiles 0 and 1 on the west edge of the south arm
set south_channels [place_tile_pair $core_left $core_bottom 0 0 1]

# Put the byte queue on the north edge of the hub, pins down, against the
# notch side
set queue_bottom [expr {$core_top - $queue_height}]
place_sram u_byte_queue.u_ram.u_macro $hub_left $queue_bottom R0

# Put tiles 2 and 3 on the east edge of the east arm, below the byte queue
# The byte queue and a tile pair together leave under 70 um of the arm's
# width, so a pair at the north edge would squeeze tile 3's mouth into
# that gap. The pair therefore tops out 40 um below the byte queue and
# reaches below the notch line, and the north-east corner above it holds
# cells that reach the hub freely.
set east_left [expr {0.48 * floor(($core_right - $sram_width) / 0.48)}]
set east_top [expr {0.42 * floor(($queue_bottom - 2 * $halo) / 0.42)}]
set east_channels [place_tile_pair $east_left $east_top 1 2 3]

# Put the record FIFO in the south-east corner, pins up
place_sram u_record_fifo.u_ram.u_macro [expr {0.48 * floor(($core_right - $queue_width) / 0.48)}] \
  $core_bottom MX

# Check that no macro is left unplaced
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# Remove the rows under every macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each walker and its cache into the tile channel and its mouth
# The channel holds the fetch window, decode and tag compare at the SRAM
# pins. The mouth, which opens toward the hub, takes the rest of the unit.
# A mouth of 150 um left tile 0's walker paths detouring through its
# channel on release 1.3's netlist (trial t16: -1.519 ns at global route,
# 30.5 mm of detour in the channel's 400 um bin). At 200 um the same stages
# read -0.634 ns and 5.4 mm.
set mouth 200.0
proc fence_units {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
      [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name holds no instance"
  }
  puts "fence $name: $members instances"
}

# Give each tile its channel and half the pair's height at the mouth
# The global placer counts the whole area of a fence's macros against the
# fence, so each fence spans both SRAMs of its tile.
proc tile_fence {stream channel_bottom channel_top x0 x1 mouth_x0 mouth_x1 mouth_y0 mouth_y1} {
  global halo
  fence_units "tile_$stream" [list \
    [list $x0 [expr {$channel_bottom + $halo}] $x1 [expr {$channel_top - $halo}]] \
    [list $mouth_x0 $mouth_y0 $mouth_x1 $mouth_y1]] \
    [list [stream_unit $stream u_walker.] [stream_unit $stream u_cache.]]
}
set south_x1 [expr {$core_left + $sram_width}]
set south_middle [expr {([lindex $south_channels 1] + [lindex $south_channels 2]) / 2.0}]
tile_fence 0 {*}[lrange $south_channels 0 1] $core_left $south_x1 \
  [expr {$south_x1 + $halo}] [expr {$south_x1 + $halo + $mouth}] $core_bottom $south_middle
tile_fence 1 {*}[lrange $south_channels 2 3] $core_left $south_x1 \
  [expr {$south_x1 + $halo}] [expr {$south_x1 + $halo + $mouth}] $south_middle \
  [expr {$core_bottom + $pair_height}]
set east_middle [expr {([lindex $east_channels 1] + [lindex $east_channels 2]) / 2.0}]
set east_bottom [expr {$east_top - $pair_height}]
tile_fence 2 {*}[lrange $east_channels 0 1] $east_left $core_right \
  [expr {$east_left - $halo - $mouth}] [expr {$east_left - $halo}] $east_bottom $east_middle
tile_fence 3 {*}[lrange $east_channels 2 3] $east_left $core_right \
  [expr {$east_left - $halo - $mouth}] [expr {$east_left - $halo}] $east_middle $east_top

# Fence the clock switch and the tree roots at the inner corner
# CCLK then reaches both arms from one point, and the sclk branches to the
# three test muxes stay matched.
set corner_size 80.0
fence_units clock_root [list [list $hub_left [expr {$notch_y - $margin - $corner_size}] \
  [expr {$hub_left + $corner_size}] [expr {$notch_y - $margin}]]] \
  {u_clock_switch. u_clk_mem_mux. u_hclk_mux.}

# Place the pins
source [file dirname [info script]]/pins.tcl

# Report the outline
set core_l_area [polygon_area [$block getCoreAreaPolygon]]
set die_l_area [polygon_area [$block getDieAreaPolygon]]
set handle [open $stage_dir/floorplan.rpt w]
puts $handle "scale [format %.4f $scale]"
puts $handle "die_box_um [format %.2f $die_width] [format %.2f $die_height]"
puts $handle "notch_um [format %.2f $notch_width] [format %.2f $notch_height] (x 0 to [format %.2f $notch_width], y [format %.2f $notch_y] to [format %.2f $die_height])"
puts $handle "notch_fraction [format %.3f [expr {$notch_width * $notch_height / ($die_width * $die_height)}]]"
puts $handle "die_area_mm2 [format %.4f [expr {$die_l_area / 1.0e6}]]"
puts $handle "core_area_mm2 [format %.4f [expr {$core_l_area / 1.0e6}]]"
puts $handle "cell_area_mm2 [format %.4f [expr {$cell_area / 1.0e6}]]"
puts $handle "macro_area_mm2 [format %.4f [expr {$macro_area / 1.0e6}]]"
puts $handle "scan_flops $scan_flops"
puts $handle "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_l_area}]]"
close $handle
puts [exec cat $stage_dir/floorplan.rpt]

write_db $stage_dir/ptd.odb
