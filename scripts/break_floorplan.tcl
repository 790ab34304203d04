# Make a broken copy of a placed database, for the floorplan check's own test
#
# BREAK_IN names the placed database and BREAK_OUT the copy. The copy has
# the record FIFO mirrored to MY, so its pins face the die edge, moved 10 um
# west, the live_valid pin moved into the notch, and one cell cut off VDD.

read_db $::env(BREAK_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn and move the record FIFO
set fifo [$block findInst u_record_fifo.u_ram.u_macro]
lassign [$fifo getLocation] x y
$fifo setPlacementStatus PLACED
$fifo setOrient MY
$fifo setLocation [expr {$x - 10 * $dbu}] $y
$fifo setPlacementStatus FIRM
puts "turned [$fifo getName] to MY and moved it 10 um west"

# Put a live pin inside the notch
set pin [lindex [[$block findBTerm live_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {100 * $dbu}] [expr {[[$block getDieArea] yMax] - 100 * $dbu}] \
  [expr {100 * $dbu + 200}] [expr {[[$block getDieArea] yMax] - 100 * $dbu + 1000}]
puts "moved live_valid into the notch"

# Cut the first standard cell off VDD
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "cut [$inst getName] off VDD"
    break
  }
}

write_db $::env(BREAK_OUT)
