include = "signoff/ptd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ptd/synth/ptd.v"
odb = "build/ptd/final/ptd.odb"
gds = "build/ptd/final/ptd.gds"

[[mode]]
name = "live"
sdc = ["constraints/ptd_live.sdc"]

[[mode]]
name = "replay"
sdc = ["constraints/ptd_replay.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# "6.4e-14" pF, which no load meets; the kit's SRAM library gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# "6.4e-14" pF, which no load meets; the kit's SRAM library gives 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain crosses from one clock tree or edge to another"
