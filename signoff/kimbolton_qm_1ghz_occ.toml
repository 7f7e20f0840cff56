# Sign-off configuration of release 1.3 at 1 GHz: both clock controllers
# change mode with their PLL clocks running, as an ECO on release 1.2's routed
# layout

include = [
  "signoff/kimbolton_qm_1ghz.limits.toml",
  "signoff/kimbolton_qm.sources.toml",
  "signoff/kimbolton_qm.common.toml",
  "signoff/kimbolton_qm_1ghz_occ.frozen.toml",
]
design = "eco/design_1ghz_occ.json"

# Constraints folder of the modes
[vars]
constraints = "constraints/1ghz_occ"

[files]
synth = "build/1ghz_occ/synth/synth.v"
def = "build/1ghz_occ/final.def"
gds = "build/1ghz_occ/final.gds"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["enq_desc[43]", "enq_desc[44]", "enq_desc[45]", "enq_desc[46]", "enq_desc[47]", "enq_desc[48]", "enq_desc[49]", "enq_desc[50]", "enq_desc[51]", "enq_desc[52]", "enq_desc[53]", "enq_desc[54]", "enq_desc[55]", "enq_desc[56]", "enq_desc[57]", "enq_desc[58]", "enq_desc[59]", "enq_desc[60]", "enq_desc[61]", "enq_desc[62]", "enq_desc[63]", "deq_event[40]", "deq_event[41]", "deq_event[42]", "deq_event[43]", "deq_event[44]", "deq_event[45]", "deq_event[46]", "deq_event[47]", "cpl_data[30]", "cpl_data[31]", "paddr[0]", "paddr[1]"]
reason = "reserved fields of the descriptor, the dequeue event and the completion (bits 31:30 from release 1.1 on), and the byte address bits of APB word accesses, which the interface specifies as ignored"

# Size of the ECO, planned from the cones of the changed registers and pins
# in the specification (Release 1.3, The ECO) before the ECO stage ran
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
