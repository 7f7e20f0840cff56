{
  "top": "kimbolton_qm",
  "files": [
    "build/eco/src/rtl/kqm_pkg.sv",
    "build/eco/src/rtl/age_wheel.sv",
    "build/eco/src/rtl/apb_limit_div.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/bank_xbar.sv",
    "build/eco/src/rtl/cdc_bus.sv",
    "build/eco/src/rtl/cdc_fifo.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/clk_latch.sv",
    "build/eco/src/rtl/clk_mux.sv",
    "build/eco/src/rtl/clk_or.sv",
    "build/eco/src/rtl/deq_pipe.sv",
    "build/eco/src/rtl/ee_page_alloc.sv",
    "build/eco/src/rtl/ee_token_buckets.sv",
    "build/eco/src/rtl/enq_pipe.sv",
    "build/eco/src/rtl/es_encode.sv",
    "build/eco/src/rtl/es_find_first.sv",
    "build/eco/src/rtl/es_round_robin.sv",
    "build/eco/src/rtl/es_sweeper.sv",
    "build/eco/src/rtl/es_time_base.sv",
    "build/eco/src/rtl/es_update_queue.sv",
    "build/eco/src/rtl/es_wheel_bank.sv",
    "build/eco/src/rtl/evict_engine.sv",
    "build/eco/src/rtl/evict_pick.sv",
    "build/eco/src/rtl/evict_select.sv",
    "build/eco/src/rtl/kimbolton_qm.sv",
    "build/eco/src/rtl/occ_core.sv",
    "build/eco/src/rtl/occ_mem.sv",
    "build/eco/src/rtl/occ_pulse_ctrl.sv",
    "build/eco/src/rtl/qs_arbiter.sv",
    "build/eco/src/rtl/qs_maintain.sv",
    "build/eco/src/rtl/qs_mnt_pipe.sv",
    "build/eco/src/rtl/qs_queue.sv",
    "build/eco/src/rtl/qs_rmw.sv",
    "build/eco/src/rtl/qs_ts_clamp.sv",
    "build/eco/src/rtl/qs_update.sv",
    "build/eco/src/rtl/qstate_bank.sv",
    "build/eco/src/rtl/qstate_core.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/select_lane.sv",
    "build/eco/src/rtl/sram_free.sv",
    "build/eco/src/rtl/sram_qstate.sv",
    "build/eco/src/rtl/sram_tail.sv",
    "build/eco/src/rtl/sram_wheel.sv",
    "build/eco/src/rtl/sync_bit.sv"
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
      "build/eco/src/model/kqm_model.sv",
      "build/eco/src/tb/kqm_tb.sv"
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
  "model": "build/eco/src/model/kqm_model.sv",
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
