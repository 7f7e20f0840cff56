# Sign-off configuration of release 1.5: the APB clock select made glitch-free
# in metal on release 1.4's spare cells, on release 1.4's routed layout

include = [
  "signoff/kimbolton_qm_1v4.limits.toml",
  "signoff/kimbolton_qm.sources.toml",
  "signoff/kimbolton_qm.common.toml",
]
design = "eco/design_1v5.json"

# Constraints folder of the modes, and the layout that is judged
[vars]
constraints = "constraints/1v5"
layout = "build/1v5/final.def"

[files]
synth = "build/1v5/synth.v"
def = "$layout"
gds = "build/1v5/final.gds"

# A metal-only fix: every cell of release 1.4 stays, on its master and in its
# place, fill too, and the abstract is release 1.4's, which is release 1.1's
[frozen]
start = "build/1v4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.5 changes only metal on release 1.4's layout, using its spare cells"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["enq_desc[43]", "enq_desc[44]", "enq_desc[45]", "enq_desc[46]", "enq_desc[47]", "enq_desc[48]", "enq_desc[49]", "enq_desc[50]", "enq_desc[51]", "enq_desc[52]", "enq_desc[53]", "enq_desc[54]", "enq_desc[55]", "enq_desc[56]", "enq_desc[57]", "enq_desc[58]", "enq_desc[59]", "enq_desc[60]", "enq_desc[61]", "enq_desc[62]", "enq_desc[63]", "deq_event[40]", "deq_event[41]", "deq_event[42]", "deq_event[43]", "deq_event[44]", "deq_event[45]", "deq_event[46]", "deq_event[47]", "cpl_data[30]", "cpl_data[31]", "paddr[0]", "paddr[1]"]
reason = "reserved fields of the descriptor, the dequeue event and the completion (bits 31:30 from release 1.1 on), and the byte address bits of APB word accesses, which the interface specifies as ignored"

# Size of the fix, planned in the specification (Release 1.5, Spare-cell
# fix) before the ECO stage ran
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
