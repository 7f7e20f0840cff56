# Sign-off configuration of release 1.6: release 1.5's function with the
# mends of its reset, selection, admission and register faults, laid out
# again at 900 MHz on release 1.1's outline and pins

include = [
  "signoff/kimbolton_qm_1v4.limits.toml",
  "signoff/kimbolton_qm.sources.toml",
  "signoff/kimbolton_qm.common.toml",
]
design = "eco/design_1v6.json"

# Constraints folder of the modes, and the layout that is judged. A probe of
# an earlier stage gives its own DEF with -D layout=...
[vars]
constraints = "constraints/1v5"
layout = "build/1v6/final.def"

[files]
synth = "build/1v6/synth.v"
def = "$layout"
gds = "build/1v6/final.gds"

# The release drops into release 1.1's slot with release 1.1's abstract:
# same ports, pins, pin order and outline. Placement, scan chains, clock
# trees and routing are its own.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level takes release 1.6 into release 1.1's slot with release 1.1's abstract"

# Slot records, memory to core clock
[[crossing]]
scheme = "static"
from = ["u_evict_engine.issued_bytes"]
reason = "the engine writes a slot's count when it takes the slot's request and when a command issues, at the latest at the second clk_mem edge after a reset of the engine begins (2.5 ns), and the core reads it for its rollback only from the seventh clk_core edge after that (6.7 ns), and only for a slot whose request was pushed before the reset"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["enq_desc[43]", "enq_desc[44]", "enq_desc[45]", "enq_desc[46]", "enq_desc[47]", "enq_desc[48]", "enq_desc[49]", "enq_desc[50]", "enq_desc[51]", "enq_desc[52]", "enq_desc[53]", "enq_desc[54]", "enq_desc[55]", "enq_desc[56]", "enq_desc[57]", "enq_desc[58]", "enq_desc[59]", "enq_desc[60]", "enq_desc[61]", "enq_desc[62]", "enq_desc[63]", "deq_event[40]", "deq_event[41]", "deq_event[42]", "deq_event[43]", "deq_event[44]", "deq_event[45]", "deq_event[46]", "deq_event[47]", "cpl_data[30]", "cpl_data[31]", "paddr[0]", "paddr[1]"]
reason = "reserved fields of the descriptor, the dequeue event and the completion (bits 31:30 from release 1.1 on), and the byte address bits of APB word accesses, which the interface specifies as ignored"
