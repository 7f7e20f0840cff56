# Wheel macro ports against a changed copy written by make mutant_proofs

# survivor: the second read stage's copy of the first set hit loaded in
#           every cycle instead of only behind a read
# neighbour: that copy dropped, so a set at the read edge is lost
# reset_survivor: the read-in-flight flag without its reset, under resets
#                 of two edges
# reset_neighbour: that flag reset to one, which must fail
[tasks]
survivor
neighbour
reset_survivor
reset_neighbour

[options]
survivor: mode prove
survivor: depth 3
neighbour: mode bmc
neighbour: depth 8
reset_survivor: mode prove
reset_survivor: depth 4
reset_neighbour: mode bmc
reset_neighbour: depth 8

[engines]
smtbmc z3

[script]
survivor: read_slang kqm_pkg.sv es_find_first.sv es_encode.sv es_round_robin.sv es_update_queue.sv es_wheel_bank.sv es_wheel_bank_changed.sv wheel_bank.sv --top wheel_bank_same_ports
neighbour: read_slang kqm_pkg.sv es_find_first.sv es_encode.sv es_round_robin.sv es_update_queue.sv es_wheel_bank.sv es_wheel_bank_changed.sv wheel_bank.sv --top wheel_bank_same_ports
reset_survivor: read_slang kqm_pkg.sv es_find_first.sv es_encode.sv es_round_robin.sv es_update_queue.sv es_wheel_bank.sv es_wheel_bank_changed.sv wheel_bank.sv --top wheel_bank_same_ports -G RESET_EDGES=2
reset_neighbour: read_slang kqm_pkg.sv es_find_first.sv es_encode.sv es_round_robin.sv es_update_queue.sv es_wheel_bank.sv es_wheel_bank_changed.sv wheel_bank.sv --top wheel_bank_same_ports -G RESET_EDGES=2
prep -top wheel_bank_same_ports
chformal -remove c:u_bank.* c:u_changed.*

[files]
rtl/kqm_pkg.sv
rtl/es_find_first.sv
rtl/es_encode.sv
rtl/es_round_robin.sv
rtl/es_update_queue.sv
rtl/es_wheel_bank.sv
tests/formal/wheel_bank.sv
survivor: es_wheel_bank_changed.sv build/formal/src/es_wheel_bank_second_hit_open.sv
neighbour: es_wheel_bank_changed.sv build/formal/src/es_wheel_bank_second_hit_lost.sv
reset_survivor: es_wheel_bank_changed.sv build/formal/src/es_wheel_bank_read_reset_lost.sv
reset_neighbour: es_wheel_bank_changed.sv build/formal/src/es_wheel_bank_read_reset_ones.sv
