{
  "top": "dfa_engine",
  "files": [
    "rtl/clock_gate.v", "rtl/reset_sync.v", "rtl/sync_cell.v", "rtl/sram_256x128.v", "rtl/sram_256x32.v",
    "rtl/regfile_64x64.v", "rtl/async_fifo.v", "rtl/mem_port.v", "rtl/cfg_regs.v",
    "rtl/range_match.v", "rtl/cache_bank.v", "rtl/fill_control.v", "rtl/miss_table.v", "rtl/lookup_scheduler.v",
    "rtl/flight_slot.v", "rtl/flight_slots.v", "rtl/byte_buffer.v", "rtl/context_table.v", "rtl/context_loader.v",
    "rtl/stream_in.v", "rtl/match_out.v", "rtl/issue_spacing_check.sv", "rtl/dfa_engine.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "cfg_clk", "period_ns": 2.353, "target_ns": 2.353},
    {"port": "mem_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "mem_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dfa_engine_tb",
    "files": ["tb/dfa_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=random_bank,contexts_10,contexts_16,contexts_64", "+test=miss", "+test=table_full",
      "+test=wide_nodes", "+test=backpressure", "+test=reset_core,staged_reset", "+test=reset_mem_cfg",
      "+test=collisions,crowded_set,crowded_set_wide,guarded_bank1,guarded_bank0,dual_miss,spill_guard", "+test=axil_reset_write,axil_reset_read,axil_reset_boundary,axil_reset_queued,axil",
      "+test=partial", "+test=model_traces"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "hit_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
