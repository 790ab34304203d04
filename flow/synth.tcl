# Synthesis of the ptd level

yosys -import
source [file dirname [info script]]/setup.tcl

set out_dir $::env(STAGE_DIR)
set depth $::env(WAYPOINT_DEPTH)
set design_files $::env(DESIGN_FILES)

# Know the kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach name $macro_names {
  read_liberty -lib [macro_view $name lib slow]
}

# Elaborate with every unit kept as its own module
read_slang --top ptd -G WAYPOINT_DEPTH=$depth --keep-hierarchy {*}$design_files
hierarchy -check -top ptd

# Run the generic passes without flattening
synth -top ptd -noabc
opt -purge
yosys rename -wire

# Map registers and logic unit by unit
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Map for delay with the area script, which gives the faster logic in this kit
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
  -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraint_file

# Tie constants once in each unit
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Name every cell inside its unit, so that flattening keeps the unit path
set count 0
foreach entry [split [string trim [tee -q -s result.string select -list c:\$*]] "\n"] {
  set slash [string first / $entry]
  yosys cd [string range $entry 0 [expr {$slash - 1}]]
  yosys rename [string range $entry [expr {$slash + 1}] end] \\_[incr count]_
}
yosys cd
flatten
splitnets
opt_clean -purge
check -assert -mapped

# Report cells and area, buffers and ties aside
proc area_of {lib selection} {
  set text [tee -q -s result.string stat -liberty $lib {*}$selection]
  if {![regexp {Chip area for (?:module|top module) '\\ptd': ([0-9.eE+]+)} $text -> area]} {
    error "no area in the statistics of $selection"
  }
  return $area
}
proc count_of {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {([0-9]+) objects} $text -> count]} {
    error "no count for $selection"
  }
  return $count
}
set macro_libs {}
foreach name $macro_names {
  lappend macro_libs -liberty [macro_view $name lib slow]
}
tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib(slow) {*}$macro_libs

set cells [count_of t:sg13g2_*]
set buffers [count_of t:sg13g2_buf_*]
set ties [count_of t:sg13g2_tie*]
set flops [count_of t:sg13g2_*df*]
set macros [count_of t:RM_*]
set cell_area [area_of $cell_lib(slow) t:sg13g2_*]
set spare_area [area_of $cell_lib(slow) {t:sg13g2_buf_* t:sg13g2_tie*}]
set handle [open $out_dir/synth_cells.txt w]
puts $handle "waypoint_depth $depth"
puts $handle "logic_cells [expr {$cells - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "cell_area_um2 [format %.1f $cell_area]"
puts $handle "logic_area_um2 [format %.1f [expr {$cell_area - $spare_area}]]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/ptd.v
