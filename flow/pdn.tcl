# Power grid of the ptd level

source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $thread_count

read_kit slow
read_db $::env(FLOORPLAN_DIR)/ptd.odb
set block [ord::get_db_block]

# Join every supply pin to its net, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the grid for the 3% static drop per rail
# The budget is 36 mV of the 1.2 V typical supply on each of VDD and VSS.
# Take 50 mA/mm2 as the peak current density: the read current of a data
# SRAM at 118 MHz (69 pJ a read, 6.8 mA over its 0.15 mm2) is 45 mA/mm2,
# and the logic averages about 15 mA/mm2. A Metal1 rail (0.44 um, 0.135
# ohm/sq, so 0.31 ohm/um) feeds a 7.56 um strip, 0.38 uA/um, and is fed
# from both sides by TopMetal1 stripes at pitch P:
#   rail       0.38e-6 * 0.31 * P^2 / 8         = 0.33 mV at P = 151.2 um
#   via stack  0.38e-6 * P * 18 ohm              = 1.0 mV  (Via1-Via4 20 ohm a cut, TopVia1 4)
#   TopMetal1  50e-9 * P * (0.021 / 2.2) * L^2 / 8 = 0.2 mV  (fed from above every L = P)
# The sum, 1.6 mV, is 0.13% of the supply, so the drop would allow a pitch
# of several hundred microns. The pitch is set instead by the SRAMs: at
# 151.2 um (40 rows) every SRAM is crossed by at least four stripes of each
# net, and the via stacks block under 3% of the Metal2 and Metal4 tracks.
# The width, 2.2 um, keeps TopMetal1 far under its 15 mA/um limit.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 37.8 -spacing 73.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap each SRAM on Metal5 across its Metal4 supply pins
# Each SRAM has upright Metal4 pins for VDD!, VDDARRAY! and VSS!. VDD
# straps of 2.4 um every 40 um, centred 12 um up the macro, with VSS 20 um
# above each, reach the VDDARRAY! pins of a 64x64 tag SRAM (the upper 19 um
# of the macro, or the lower 19 um when mirrored) and the short VDD! pins
# of every macro in both orientations. They cover 12% of Metal5, the one
# layer that crosses an SRAM. A data SRAM draws 6.8 mA, shared by about ten
# TopMetal1 crossings, so the straps add well under 1 mV.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 40.0 -offset 12.0 -spacing 17.6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $stage_dir/ptd.odb
