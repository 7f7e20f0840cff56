# Configuration crossing to the core against changed copies written by
# make mutant_proofs

# survivor: the destination's request synchronizer without its reset
# neighbour: that synchronizer reset to ones instead, which must fail
[tasks]
survivor
neighbour

[options]
multiclock on
survivor: mode prove
survivor: depth 6
neighbour: mode bmc
neighbour: depth 30

[engines]
smtbmc yices

[script]
read_slang clk_gate.sv clock_gate_cell.sv sync_bit.sv sync_bit_changed.sv cdc_bus.sv cdc_bus_changed.sv core_config.sv --top core_config_same_ports
prep -top core_config_same_ports
formalff -clk2ff w:step %co:+[CLK] w:step %d
neighbour: chformal -remove c:a_update c:a_rest c:a_running c:a_released c:a_clearing c:a_cleared c:a_source c:a_order c:a_counts c:a_syncs

[files]
rtl/clk_gate.sv
rtl/sync_bit.sv
rtl/cdc_bus.sv
tests/formal/clock_gate_cell.sv
tests/formal/core_config.sv
build/formal/src/cdc_bus_changed.sv
survivor: sync_bit_changed.sv build/formal/src/sync_bit_reset_lost.sv
neighbour: sync_bit_changed.sv build/formal/src/sync_bit_reset_ones.sv
