{
  "top": "ptd",
  "files": [
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_and.sv",
    "rtl/clock_or.sv",
    "rtl/dual_clock_fifo.sv",
    "rtl/clock_switch.sv",
    "rtl/trace_in.sv",
    "rtl/deformatter.sv",
    "rtl/byte_queue.sv",
    "rtl/packet_parser.sv",
    "rtl/waypoint_queue.sv",
    "rtl/opcode_walker.sv",
    "rtl/image_cache.sv",
    "rtl/refill_engine.sv",
    "rtl/record_builder.sv",
    "rtl/record_fifo.sv",
    "rtl/register_port.sv",
    "rtl/ptd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_live", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_mem", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "sclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mem_n", "active": "low", "sync": false},
    {"port": "rst_host_n", "active": "low", "sync": false},
    {"port": "rst_live_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ptd_tb",
    "files": ["tb/ptd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=clock_switch +cases=edge",
      "+test=resets +cases=multiword,refill",
      "+test=tails +cases=tails",
      "+test=multiword +cases=multiword",
      "+test=replay_miss +cases=replay_miss",
      "+test=ipc +cases=ipc32,ipc16,ipcmix",
      "+test=backpressure +cases=backpressure,multiword",
      "+test=malformed +cases=malformed",
      "+test=registers",
      "+test=stopped_live",
      "+test=enable_epoch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ptd_live.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
