# Kit views of the typical corner
# read_kit (setup.tcl) knows the slow and fast views. The typical views are
# the flow platform's standard cell library and the kit's sg13g2_sram views,
# all at 1.20 V and 25 C.
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

proc read_kit_typical {} {
  global tech_lef cell_lef cell_lib macro_names sram_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $macro_names {
    read_lef [macro_view $name lef slow]
  }
  read_liberty $cell_lib(typical)
  foreach name $macro_names {
    set file $sram_dir/lib/${name}_typ_1p20V_25C.lib
    if {![file exists $file]} {
      error "no typical Liberty view of $name"
    }
    read_liberty $file
  }
}
