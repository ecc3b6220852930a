include = "signoff/ascoli_rnnt.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/ascoli_rnnt.v"
def = "build/eco/final/ascoli_rnnt.def"
gds = "build/eco/final/ascoli_rnnt.gds"

# Release 1.1's routed layout stays as it is
# The change adds cells in free sites and moves, sizes or removes none of release 1.1's, and the ports,
# pins and outline stay, so that the block replaces release 1.1 in a parent unchanged.
[frozen]
start = "build/final/ascoli_rnnt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the blank penalty is a functional change on release 1.1's signed-off layout, which a parent already holds"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

# Committed views of the change against a fresh build
# make update-eco-views copies them from build/eco/views, beside release 1.1's own in views/.
[[rebuilt]]
committed = "views-eco1/ascoli_rnnt.lef"
built = "build/eco/views/ascoli_rnnt.lef"

[[rebuilt]]
committed = "views-eco1/ascoli_rnnt_*.lib"
built = "build/eco/views/ascoli_rnnt_*.lib"

[[rebuilt]]
committed = "views-eco1/func_*.sdc"
built = "build/eco/views/func_*.sdc"

[[rebuilt]]
committed = "views-eco1/shift_*.sdc"
built = "build/eco/views/shift_*.sdc"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# Power and IR drop at the specification's corner
# The targets stand at SS, 0.63 V, so power and the static drop are judged there rather than at typical.
[power]
corner = "SS"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Drivers, loads and ports beyond the specification's budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Unused bus attributes
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every transfer is one word and every access is allowed, so the burst and protection attributes carry nothing for this slave, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is synchronized for assertion and release by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_request.req", "u_ahb_slave.u_fabric_notice.req", "u_ahb_slave.u_status.ack", "u_ahb_slave.u_core_notice.ack", "u_host_port.u_request.ack", "u_host_port.u_status.req", "u_host_port.u_core_notice.req", "u_host_port.u_fabric_notice.ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.link_*", "u_ahb_slave.stage_q", "u_ahb_slave.last_word_q", "u_host_port.link_error", "u_host_port.link_rdata", "u_host_port.link_status"]
reason = "handshake payloads, held by the sender from request to acknowledge and captured under the synchronized request"

# Coverage
[[coverage.exclude]]
module = "mac_lane"
text = ["if (sum_above)", "else if (sum_below)"]
reason = "a pass has at most 128 products of at most 2^14, so the accumulator stays within 2^21 and never saturates"

# Faults of release 1.1 on the patched copy
# Each patch targets rtl/, so the patched copy is made again once it is planted. The core copy of the
# penalty loads through the configuration copy's gate, which the second one breaks.
[[fault]]
patch = "faults/interval_gate_free_clock.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "faults/reset_out_of_gate_enables.patch"
build = "make eco-sources"
fails = "bench"

# Faults of the blank penalty
# Each patch targets the patched copy under build/eco/src, so it is planted after make eco-sources and
# needs no build of its own. The mutant draw rarely lands in the few new cells.
[[fault]]
patch = "faults/eco1/floor_removed.patch"
fails = "bench"

[[fault]]
patch = "faults/eco1/every_unit_first.patch"
fails = "bench"

[[fault]]
patch = "faults/eco1/penalty_copy_unreset.patch"
fails = "bench"
