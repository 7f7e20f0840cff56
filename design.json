{
  "top": "kimbolton_qm",
  "files": [
    "rtl/kqm_pkg.sv",
    "rtl/age_wheel.sv",
    "rtl/apb_limit_div.sv",
    "rtl/apb_regs.sv",
    "rtl/bank_xbar.sv",
    "rtl/cdc_bus.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_latch.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_or.sv",
    "rtl/deq_pipe.sv",
    "rtl/ee_page_alloc.sv",
    "rtl/ee_token_buckets.sv",
    "rtl/enq_pipe.sv",
    "rtl/es_encode.sv",
    "rtl/es_find_first.sv",
    "rtl/es_round_robin.sv",
    "rtl/es_sweeper.sv",
    "rtl/es_time_base.sv",
    "rtl/es_update_queue.sv",
    "rtl/es_wheel_bank.sv",
    "rtl/evict_engine.sv",
    "rtl/evict_pick.sv",
    "rtl/evict_select.sv",
    "rtl/kimbolton_qm.sv",
    "rtl/occ_core.sv",
    "rtl/occ_mem.sv",
    "rtl/occ_pulse_ctrl.sv",
    "rtl/qs_arbiter.sv",
    "rtl/qs_maintain.sv",
    "rtl/qs_mnt_pipe.sv",
    "rtl/qs_queue.sv",
    "rtl/qs_rmw.sv",
    "rtl/qs_ts_clamp.sv",
    "rtl/qs_update.sv",
    "rtl/qstate_bank.sv",
    "rtl/qstate_core.sv",
    "rtl/rst_sync.sv",
    "rtl/select_lane.sv",
    "rtl/sram_free.sv",
    "rtl/sram_qstate.sv",
    "rtl/sram_tail.sv",
    "rtl/sram_wheel.sv",
    "rtl/sync_bit.sv"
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
      "model/kqm_model.sv",
      "tb/kqm_tb.sv"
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
  "model": "model/kqm_model.sv",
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
      "constraints/kimbolton_qm_func.sdc"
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