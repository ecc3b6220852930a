# Sign-off of metal change 1, the parts that both speed grades share
# Included by signoff/ascoli_rnnt_m1.toml (1.1 GHz) and signoff/ascoli_rnnt_1250_m1.toml (1.25 GHz). The
# change's design is the patched RTL under build/m1/src, its layout the base's final layout with the spares
# rewired, and its reference netlist the patched RTL synthesized again.

[files]
synth = "build/m1/synth/ascoli_rnnt.v"
def = "build/m1/layout/ascoli_rnnt.def"
gds = "build/m1/layout/ascoli_rnnt.gds"

# Metal-only change on the base's routed layout
# The change rewires spares of the base with new wires on M1 to M4 and vias V1 to V3 only (make m1-layout),
# so every cell stays where the base put it and V4 to V9 and M5 to M9 are the base's.
[frozen]
start = "build/final/ascoli_rnnt.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_g38_ff0", "spare_g39_ff0", "spare_g39_ff1"]
reason = "metal change 1 may change only M1 to M4 and V1 to V3; the three spare flops that it uses are the clock tree's new sinks, each joined to its leaf by a branch on M2 to M4 in place of its tie-low clock"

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

[[crossing]]
scheme = "qualified"
from = ["spare_g39_ff0"]
reason = "bit 66 of the status snapshot (OUTPUT_STALLED), held in this spare flop of the change beside the other snapshot bits, and captured by the AHB-Lite slave under the same synchronized request"

# Benches beside the locked testbench
# Stalls at the stream ports (design review finding D14), on the case tests/cases/stalls. The release run
# sweeps a full output FIFO across utterance starts with the frame buffer full, so that each slot release
# shows at enc_ready and must let in exactly one frame's beats, and sweeps a frame running dry across its
# read. The egress run drops sym_ready at every offset of a window after sym_valid rises and after each
# handshake, and holds it long enough to stall the engine, checking the symbol stream's rules. The rounding
# run decodes tests/cases/rounding, whose power-of-two scales make exact requantizer ties common.
[[extra_bench]]
top = "stall_tb"
files = ["tests/benches/stall_tb.sv"]
plusargs = ["+test=release", "+test=egress", "+test=rounding"]
timescale = "1ns/1ps"

# Core resets against transfers that wait on the core. The run sweeps the rst_n fall across a word 7 write,
# a read miss and a CTRL write, and checks each outcome against its effect.
[[extra_bench]]
top = "host_tb"
files = ["tests/benches/host_tb.sv"]
plusargs = ["+test=reset_race"]
timescale = "1ns/1ps"

# Coverage
[[coverage.exclude]]
module = "mac_lane"
text = ["if (sum_above)", "else if (sum_below)"]
reason = "a pass has at most 128 products of at most 2^14, so the accumulator stays within 2^21 and never saturates"

# Faults of the change's logic
# Each is planted in the patched RTL under build/m1/src and must fail the patched bench.
[[fault]]
patch = "eco/faults/stalled_never_set.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stalled_kept_at_start.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stalled_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stalled_on_any_stall.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stalled_unmasked_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_bit_wrong.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_writable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_without_wait.patch"
fails = "bench"
