# Queue-state core: a wheel set and a validation result of one VOQ never
# meet in one cycle

# proof: the RTL, which must pass
# neighbour: the arbiter's copy that lets maintenance share a bank with an
#            arrival, which must fail
[tasks]
proof
neighbour

[options]
proof: mode prove
proof: depth 8
neighbour: mode bmc
neighbour: depth 150

[engines]
smtbmc yices

[script]
read_slang kqm_pkg.sv qs_ts_clamp.sv qs_update.sv qs_maintain.sv qs_rmw.sv qs_queue.sv qs_arbiter.sv bank_xbar.sv sram2p_free.sv sram_qstate.sv qstate_bank.sv enq_pipe.sv deq_pipe.sv qs_mnt_pipe.sv qstate_core.sv qstate_sets.sv --top qstate_sets
prep -top qstate_sets
chformal -remove c:u_core.*

[files]
rtl/kqm_pkg.sv
rtl/qs_ts_clamp.sv
rtl/qs_update.sv
rtl/qs_maintain.sv
rtl/qs_rmw.sv
rtl/qs_queue.sv
rtl/bank_xbar.sv
rtl/sram_qstate.sv
rtl/qstate_bank.sv
rtl/enq_pipe.sv
rtl/deq_pipe.sv
rtl/qs_mnt_pipe.sv
rtl/qstate_core.sv
tests/formal/sram2p_free.sv
tests/formal/qstate_sets.sv
proof: rtl/qs_arbiter.sv
neighbour: qs_arbiter.sv build/formal/src/qs_arbiter_meets_arr.sv
