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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain crosses from one clock tree or edge to another"
