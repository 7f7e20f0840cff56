# Wheel update queue against a changed copy written by make mutant_proofs

# survivor: a push keeps its clear even when a set of its VOQ comes in the
#           same cycle
# neighbour: an entry that moves into the head keeps its clear against a set
#            in that cycle, which must fail
[tasks]
survivor
neighbour

[options]
survivor: mode prove
survivor: depth 4
neighbour: mode bmc
neighbour: depth 12

[engines]
survivor: abc pdr
neighbour: smtbmc yices

[script]
read_slang es_update_queue.sv es_update_queue_changed.sv update_queue.sv --top update_queue_same_ports
prep -top update_queue_same_ports
chformal -remove c:u_queue.* c:u_changed.*

[files]
rtl/es_update_queue.sv
tests/formal/update_queue.sv
survivor: es_update_queue_changed.sv build/formal/src/es_update_queue_clear_kept.sv
neighbour: es_update_queue_changed.sv build/formal/src/es_update_queue_entry_clear_kept.sv
