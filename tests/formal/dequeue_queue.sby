# Bank arbiter against a changed copy written by make mutant_proofs

# survivor: bit 4 of the eligible dequeue entries held at 0
# neighbour: bit 3 held at 0 instead, which must fail
# fifth: the fifth dequeue entry in use under a sweep
# order_survivor: the taken order of the arrival head against the fifth
#   entry cleared whenever it is carried over
# order_neighbour: the same against the second entry, which must fail
[tasks]
survivor
neighbour
fifth
order_survivor
order_neighbour

[options]
survivor: mode prove
neighbour: mode prove
fifth: mode cover
fifth: depth 24
survivor: aigsmt z3
neighbour: aigsmt z3
order_survivor: mode prove
order_neighbour: mode prove
order_survivor: aigsmt z3
order_neighbour: aigsmt z3

[engines]
survivor: abc pdr
neighbour: abc pdr
fifth: smtbmc z3
order_survivor: abc pdr
order_neighbour: abc pdr

[script]
read_slang kqm_pkg.sv qs_queue.sv qs_arbiter.sv qs_arbiter_changed.sv qs_rmw.sv qs_update.sv qs_ts_clamp.sv qs_maintain.sv enq_pipe.sv deq_pipe.sv qs_mnt_pipe.sv dequeue_queue.sv --top dequeue_queue_same_grants --top dequeue_queue_fifth_entry
survivor: prep -top dequeue_queue_same_grants
neighbour: prep -top dequeue_queue_same_grants
fifth: prep -top dequeue_queue_fifth_entry
order_survivor: prep -top dequeue_queue_same_grants
order_neighbour: prep -top dequeue_queue_same_grants

[files]
rtl/kqm_pkg.sv
rtl/qs_queue.sv
rtl/qs_arbiter.sv
rtl/qs_rmw.sv
rtl/qs_update.sv
rtl/qs_ts_clamp.sv
rtl/qs_maintain.sv
rtl/enq_pipe.sv
rtl/deq_pipe.sv
rtl/qs_mnt_pipe.sv
tests/formal/dequeue_queue.sv
survivor: qs_arbiter_changed.sv build/formal/src/qs_arbiter_eligible4.sv
neighbour: qs_arbiter_changed.sv build/formal/src/qs_arbiter_eligible3.sv
fifth: qs_arbiter_changed.sv build/formal/src/qs_arbiter_eligible4.sv
order_survivor: qs_arbiter_changed.sv build/formal/src/qs_arbiter_order_fifth.sv
order_neighbour: qs_arbiter_changed.sv build/formal/src/qs_arbiter_order_second.sv
