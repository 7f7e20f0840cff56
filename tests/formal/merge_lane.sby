# Wheel macro: a merge read is returned as lane 0's, so lane 1's read wait
# needs no merge flag

# proof: the RTL, which must pass
# neighbour: a copy in which a merge read keeps the lane of the read before
#            it, which must fail
[tasks]
proof
neighbour

[options]
proof: mode prove
proof: depth 4
neighbour: mode bmc
neighbour: depth 12

[engines]
smtbmc yices

[script]
read_slang kqm_pkg.sv es_find_first.sv es_encode.sv es_round_robin.sv es_update_queue.sv es_wheel_bank.sv merge_lane.sv --top merge_lane
prep -top merge_lane
chformal -remove c:u_bank.*

[files]
rtl/kqm_pkg.sv
rtl/es_find_first.sv
rtl/es_encode.sv
rtl/es_round_robin.sv
rtl/es_update_queue.sv
tests/formal/merge_lane.sv
proof: rtl/es_wheel_bank.sv
neighbour: es_wheel_bank.sv build/formal/src/es_wheel_bank_lane_held.sv
