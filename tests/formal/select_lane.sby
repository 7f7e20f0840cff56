# Selection lane 0 against a changed copy written by make mutant_proofs

# survivor: the search flag without its reset
# neighbour: the read-in-flight flag without its reset, which must fail
[tasks]
survivor
neighbour

[options]
multiclock on
survivor: mode prove
survivor: depth 2
neighbour: mode bmc
neighbour: depth 12

[engines]
smtbmc yices

[script]
read_slang kqm_pkg.sv es_find_first.sv es_encode.sv clk_gate.sv clock_gate_cell.sv select_lane.sv select_lane_changed.sv select_lane_proof.sv --top select_lane_same_ports
prep -top select_lane_same_ports
chformal -remove c:u_lane.* c:u_changed.*
neighbour: chformal -remove c:a_rest c:a_search c:a_edges c:a_cleared

[files]
rtl/kqm_pkg.sv
rtl/es_find_first.sv
rtl/es_encode.sv
rtl/clk_gate.sv
rtl/select_lane.sv
tests/formal/clock_gate_cell.sv
select_lane_proof.sv tests/formal/select_lane.sv
survivor: select_lane_changed.sv build/formal/src/select_lane_search_kept.sv
neighbour: select_lane_changed.sv build/formal/src/select_lane_inflight_kept.sv
