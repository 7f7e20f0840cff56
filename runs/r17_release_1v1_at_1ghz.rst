r17: release 1.1 timed at 1 GHz
================================

Before the speed grade's plan, we timed release 1.1's final database (the
r13 layout, whose DEF digest r22 records) with the grade's constraints,
which differ from 1.1's only in the core period of 1,000 ps. The timer is
the router's, one corner a session, with 1.1's own extraction, by
``scripts/path_classes.tcl``, which sorts every endpoint under a slack
threshold into the path classes of the plan by its start and end pins:

.. code-block:: text

   FLOW_DIR=build/eco SDC_DIR=constraints/1ghz CHECK_DB=build/eco/final.odb \
     CHECK_SPEF=build/eco/final.spef CHECK_CORNER=slow CHECK_SLACK=400 ...

Setup misses in func and capture at 332 endpoints, all of them in the core
domain. Shift meets setup, and hold at FF passes in every mode by at least
10.0 ps (shift, ``cpl_data[29]`` into its input register). The same hold
path reads +10.7 ps with 1.1's own constraints in the final stage's report,
so the period does not move it.

.. code-block:: text

   func, setup, slow: 5781 endpoints (under 400 ps of slack)
   class                 ends     worst      total depth  worst path
   admission_product       63     -59.1     -350.1    35  u_qstate_core/u_enq_pipe/s5_rate[2] -> u_qstate_core/u_enq_pipe/part_low[31]
   crossing                10     260.8        0.0    17  u_evict_engine/issued_bytes[6][1] -> u_evict_select/u_evict_pick/skid_bytes_q[11]
   dequeue_queue          510     -42.3     -789.5    28  u_qstate_core/u_deq_pipe/u_queue/g_slot[1].data_q[5] -> u_qstate_core/u_deq_pipe/discard_q
   enqueue_queue           17      -8.8      -13.0    29  u_qstate_core/u_enq_pipe/u_queue/g_slot[0].data_q[8] -> u_qstate_core/u_deq_pipe/u_queue/g_slot[4].data_q[5]
   evict_pick             306     -28.7      -88.7    24  u_evict_select/u_evict_pick/rollback_q[0] -> u_evict_select/u_evict_pick/skid_bytes_q[11]
   fill_accumulator        38     -71.7     -352.8    35  u_qstate_core/u_enq_pipe/s5_word[1] -> u_qstate_core/delta_sum_q[25]
   lane_word              727     -53.9    -1547.3    21  u_evict_select/g_lane[0].u_lane/req_bucket[1] -> u_evict_select/g_lane[0].u_lane/word_q[61]
   last_stage             349     -58.0    -2516.6    26  u_qstate_core/u_mnt_pipe/s5_word[2] -> u_qstate_core/u_enq_pipe/s5_word[17]
   port_in                 95     265.5        0.0     7  evict_ready -> u_evict_engine/issued_bytes[2][5]
   port_out                29     130.7        0.0     4  u_rst_core/u_cell -> enq_ready
   queue_state            314     -29.9      -29.9    27  u_qstate_core/u_enq_pipe/s5_underflow_q -> u_qstate_core/st_underflows[31]
   ram_input             1190     -28.1     -169.2    24  u_qstate_core/u_deq_pipe/u_queue/g_slot[1].data_q[5] -> u_qstate_core/g_bank[7].u_bank/u_sram/u_cell/rd_addr_in[4]
   ram_read                96     265.1        0.0    12  u_evict_engine/u_pages/u_free_mem/u_cell/rd_out[19] -> u_evict_engine/u_pages/cand_page[0]
   wheel                  988     -40.5      -64.0    26  u_evict_select/u_sweeper/target_q[1] -> u_evict_select/u_age_wheel/g_bank[3].u_bank/first_hit_q

The plan's table (*Kimbolton-QM specification, Speed grade: 1 GHz core*)
takes its counts from the same run with a threshold of 0 ps. On the 300
worst setup paths, 72% of the cells are already SLVT (55% of the cell
delay), 18% LVT (26%) and 10% RVT (19%), from an ad hoc count in the same
session that is not part of the project's scripts. That count is why the
plan expects most of the gain from synthesis at 1,000 ps, not from Vt
alone.

Not covered: the capture figures equal those of func to the picosecond, as
expected, since capture times the same paths with the same clock, and they
are not listed. The RAM views are typical only, as everywhere in the
project.
