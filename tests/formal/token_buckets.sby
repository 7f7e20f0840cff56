# Token buckets against a changed copy written by make mutant_proofs

# survivor: bit 7 of bucket 7's level held at 1 in the compare with the depth
# neighbour: bit 8 held at 1 instead, which must fail
[tasks]
survivor
neighbour

[options]
survivor: mode prove
survivor: depth 2
neighbour: mode bmc
neighbour: depth 4

[engines]
smtbmc z3

[script]
read_slang ee_token_buckets.sv ee_token_buckets_changed.sv token_buckets.sv --top token_buckets_same_ready
prep -top token_buckets_same_ready

[files]
rtl/ee_token_buckets.sv
tests/formal/token_buckets.sv
survivor: ee_token_buckets_changed.sv build/formal/src/ee_token_buckets_level7.sv
neighbour: ee_token_buckets_changed.sv build/formal/src/ee_token_buckets_level8.sv
