{
  "top": "kimbolton_qm",
  "files": [
    "build/v16_src/rtl/kqm_pkg.sv",
    "build/v16_src/rtl/age_wheel.sv",
    "build/v16_src/rtl/apb_clk_select.sv",
    "build/v16_src/rtl/apb_limit_div.sv",
    "build/v16_src/rtl/apb_regs.sv",
    "build/v16_src/rtl/bank_xbar.sv",
    "build/v16_src/rtl/cdc_bus.sv",
    "build/v16_src/rtl/cdc_fifo.sv",
    "build/v16_src/rtl/clk_gate.sv",
    "build/v16_src/rtl/clk_latch.sv",
    "build/v16_src/rtl/clk_or.sv",
    "build/v16_src/rtl/clk_select.sv",
    "build/v16_src/rtl/deq_pipe.sv",
    "build/v16_src/rtl/ee_page_alloc.sv",
    "build/v16_src/rtl/ee_token_buckets.sv",
    "build/v16_src/rtl/enq_pipe.sv",
    "build/v16_src/rtl/es_encode.sv",
    "build/v16_src/rtl/es_find_first.sv",
    "build/v16_src/rtl/es_round_robin.sv",
    "build/v16_src/rtl/es_sweeper.sv",
    "build/v16_src/rtl/es_time_base.sv",
    "build/v16_src/rtl/es_update_queue.sv",
    "build/v16_src/rtl/es_wheel_bank.sv",
    "build/v16_src/rtl/evict_engine.sv",
    "build/v16_src/rtl/evict_pick.sv",
    "build/v16_src/rtl/evict_select.sv",
    "build/v16_src/rtl/kimbolton_qm.sv",
    "build/v16_src/rtl/occ_core.sv",
    "build/v16_src/rtl/occ_mem.sv",
    "build/v16_src/rtl/occ_pulse_ctrl.sv",
    "build/v16_src/rtl/qs_arbiter.sv",
    "build/v16_src/rtl/qs_maintain.sv",
    "build/v16_src/rtl/qs_mnt_pipe.sv",
    "build/v16_src/rtl/qs_queue.sv",
    "build/v16_src/rtl/qs_rmw.sv",
    "build/v16_src/rtl/qs_ts_clamp.sv",
    "build/v16_src/rtl/qs_update.sv",
    "build/v16_src/rtl/qstate_bank.sv",
    "build/v16_src/rtl/qstate_core.sv",
    "build/v16_src/rtl/rst_sync.sv",
    "build/v16_src/rtl/rst_sync_clocked.sv",
    "build/v16_src/rtl/select_lane.sv",
    "build/v16_src/rtl/sram_free.sv",
    "build/v16_src/rtl/sram_qstate.sv",
    "build/v16_src/rtl/sram_tail.sv",
    "build/v16_src/rtl/sram_wheel.sv",
    "build/v16_src/rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kqm_tb",
    "files": [
      "build/v16_src/model/kqm_model.sv",
      "build/v16_src/tb/kqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=linerate +seed=2",
      "+test=reset_core_alone +seed=3",
      "+test=reset_mem_alone +seed=4",
      "+test=reset_apb_alone +seed=5",
      "+test=reset_min_crossing +seed=6",
      "+test=reset_min_config +seed=7",
      "+test=wheel_wrap +seed=8",
      "+test=stale_pick +seed=9",
      "+test=page_split_tail_word +seed=10",
      "+test=limit_cap_registers +seed=11",
      "+test=deq_flood_phantom +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/v16_src/model/kqm_model.sv",
  "macros": [
    "sram2p_128x64",
    "sram2pm_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1v5/kimbolton_qm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
