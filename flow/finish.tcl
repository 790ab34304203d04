# Fill, final database and GDS of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(ROUTE_DIR)/ptd.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# Write the final database, its DEF and the netlist
# The netlist leaves out fill and supplies, as a simulation reads it.
write_db $stage_dir/ptd.odb
write_def $stage_dir/ptd.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp} $stage_dir/ptd.v

# Make the KLayout technology for this database
# Its LEF paths count from the DEF's folder, so the LEFs are named from
# there; otherwise the GDS would lose its vias with only a warning.
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
set lef_files [list $tech_lef $cell_lef]
foreach name $macro_names {
  lappend gds_files $sram_dir/gds/$name.gds
  lappend lef_files [macro_view $name lef slow]
}
foreach file $gds_files {
  if {![file exists $file]} {
    error "no GDS view $file"
  }
}
set layer_map $platform_dir/sg13g2.map
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $stage_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $stage_dir --map-files $layer_map

# Stream the GDS
# The kit's layer map puts pin shapes on datatype 2 and their labels on
# datatype 25, which the LVS deck reads as the ports.
set status [catch {
  exec klayout -zz -rd design_name=ptd -rd in_def=$stage_dir/ptd.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$stage_dir/ptd.gds \
    -rd tech_file=$stage_dir/klayout.lyt -rd layer_map=$layer_map \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stage_dir/gds.log
} message]
if {$status || ![file exists $stage_dir/ptd.gds]} {
  puts [exec tail -20 $stage_dir/gds.log]
  error "GDS streaming failed: $message"
}
puts "wrote $stage_dir/ptd.gds ([file size $stage_dir/ptd.gds] bytes)"
