# Sign-off of ascoli_rnnt, the parts that both speed grades share
# Included by signoff/ascoli_rnnt.toml (1.1 GHz) and signoff/ascoli_rnnt_1250.toml (1.25 GHz), which judge
# one layout and differ in their locked limits, their modes' grade and their goals.

[files]
synth = "build/synth/ascoli_rnnt.v"
def = "build/final/ascoli_rnnt.def"
gds = "build/final/ascoli_rnnt.gds"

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

# Faults special to this design
# A group gate clocked from the free clock with its load condition alone (design review finding A1) must
# trip the gate wrapper's stall assertion in the stall runs.
[[fault]]
patch = "faults/interval_gate_free_clock.patch"
fails = "bench"

# Group gates of the configuration copy and the performance registers whose enables lack the core reset
# (design review finding A4) must trip the reset assertions of host_port and seq_ctrl.
[[fault]]
patch = "faults/reset_out_of_gate_enables.patch"
fails = "bench"

# Faults of the blank penalty (design review findings E4, E8 and F6)
# The floor of the penalized blank removed, the index-0 select decoding only five of the index bits (logits
# 32, 64 and 96 penalized too), and the core copy of BLANK_PENALTY left out of the core reset. The mutant
# draw rarely lands in these few cells, so each is planted here.
[[fault]]
patch = "faults/penalty_floor_removed.patch"
fails = "bench"

[[fault]]
patch = "faults/penalty_index_select.patch"
fails = "bench"

[[fault]]
patch = "faults/penalty_copy_unreset.patch"
fails = "bench"

# One-line faults that only a bench beside the testbench shows: an OKAY in place of the ERROR of a transfer
# that meets a core reset (host_tb), and requantizer ties rounded toward zero (stall_tb's rounding run). The
# coverage and mutant checks run these benches, but a failing one there is a run that could not be judged,
# not a catch, so each fault runs its bench on the RTL through the project's make target.
[[fault]]
name = "hresp_okay_on_core_reset"
patch = "faults/hresp_okay_on_core_reset.patch"
command = "make host-bench"
says = "bench netlist: FAIL reset_race"

[[fault]]
name = "requant_ties_toward_zero"
patch = "faults/requant_ties_toward_zero.patch"
command = "make rounding-bench"
says = "bench netlist: FAIL rounding"
