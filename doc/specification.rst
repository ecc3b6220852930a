==========================
Ascoli-RNNT specification
==========================

Design
======

Ascoli-RNNT is the RNN-T prediction and joint network engine of the speech
recognition chip. The neighbouring NPU runs the acoustic encoder and streams
projected frames into the block, and the engine decodes them greedily. For each
frame the engine adds the encoder and predictor projections, applies tanh,
multiplies by the vocabulary matrix (127 symbols plus blank) and takes the
argmax. A blank moves decoding to the next frame. Any other symbol is sent to
the chip's DMA with its log-probability, drives one step of the 64-wide LSTM
predictor, and the same frame is scored again.

The block is one flat ASAP7 hard macro, ``ascoli_rnnt``, with a core clock
(``clk``) and a 400 MHz AHB-Lite fabric clock (``hclk``). One layout comes in
two speed grades of the core clock: 1.1 GHz (0.909 ns) and 1.25 GHz (0.8 ns).
The grades differ only in the core clock's period and setup uncertainty; the
port budgets, the fabric clock and scan shift are the same in both. All
arithmetic runs on one array of 32 INT8 multiply-accumulate lanes. Eight
256x256 SRAM macros hold the weights and one 64x256 macro buffers 16 encoder
frames.

The Python model in ``model/`` is the bit-exact reference of the engine. It
defines the sigmoid, tanh, exp and log tables, and the RTL tables in ``rtl/``
are generated from it. Where this document and the model disagree on a value,
the model is right and this document is corrected.

The blank penalty (see Blank penalty), which release 1.2 added to release 1.1
on its routed layout, is part of the RTL, the model and the testbench. With
P = 0 the engine decides as release 1.1 does, and every case of release 1.1
passes unchanged. This document describes the block as built from this
repository, which is headed for release 2.0: the blank penalty on a new
layout, signed off at both grades.

Ports, stream formats and registers are specified in *Ascoli-RNNT interface*.

Data flow and units
===================

The engine works in matrix passes. A pass streams one 256-bit weight row per
cycle from one macro while one 8-bit input element is broadcast to all 32
lanes. Lane k takes byte k of the row, multiplies it by the element and adds
the product to its 32-bit accumulator. After the last row of a pass each lane
holds one output of the matrix, which is captured, requantized and passed on
to the unit that needs it.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``seq_ctrl``
     - control region
     - Sequences utterances, frames and passes, issues row reads, applies
       the symbols-per-frame limit, keeps the performance counters
   * - ``weight_store``
     - gather region
     - Eight weight macros behind ``sram_weight``, per-macro pin registers,
       the two-stage gather and the host's row reads and writes (the write
       row comes from ``host_port``)
   * - ``operand_unit``
     - operand region
     - Current frame (1,024 bits), embedding (512 bits), h in two buffers,
       pred (128 x 8 bits), the start state, and four registered copies of
       the broadcast element
   * - ``mac_array``, ``mac_lane``
     - lane groups 0 to 3
     - 32 lanes with weight, operand, product, accumulator and capture
       registers
   * - ``requant``
     - cell region
     - Four ``requant_unit`` instances that drain the 32 captured values in
       8 cycles
   * - ``lstm_cell``
     - cell region
     - Gate activations, cell state c (64 x Q4.11), the h update
   * - ``logit_unit``
     - cell region
     - Logits (128 x Q5.10), blank penalty, running argmax, log-softmax of
       an emitted symbol
   * - ``enc_ingress``
     - ``clk``, ungated
     - Two-entry skid on the encoder stream, frame buffer writes and slot
       state, utterance framing
   * - ``sym_egress``
     - ``clk``, ungated
     - Four-entry output FIFO and the symbol stream
   * - ``stall_gen``
     - ``clk``, ungated
     - Stall register and its copies
   * - ``host_port``
     - ``clk``, ungated
     - Core end of the crossings, configuration copy, engine commands
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, fabric registers, weight row staging and read
       buffer
   * - ``cdc_*``, ``sync_2ff``, ``reset_sync``
     - both
     - Handshakes, two-flop synchronizers, core reset synchronizer
   * - ``clock_gate``, ``group_gate``, ``sram_weight``, ``sram_frame``
     - both
     - Wrappers around the kit's clock gate cells (region gates and register
       group gates) and the SRAM macros
   * - ``table_sigmoid``, ``table_tanh``, ``table_exp``, ``table_log``
     - none
     - Constant tables generated from the model by ``model/gen_tables.py``

Gate passes run in the order i, f, g, o for outputs 0 to 31, then again for
outputs 32 to 63. The cell update of the first half therefore runs while the
second half's passes stream. h is held in two buffers because the second
half's gate passes still read the old h while the first half's new h is
written. The projection starts with h[0..31] while h[32..63] are still being
produced.

The joint operand z[n] = tanh(enc[n] + pred[n]) is formed in the operand path
as each element is broadcast, and no z vector is stored. The log-softmax of an
emitted symbol (128 exp lookups and one log) runs in ``logit_unit`` beside the
next predictor step and costs no cycles in the decoding loop.

Memories and matrix layout
==========================

.. list-table:: Macros
   :header-rows: 1
   :widths: 16 22 34 28

   * - Macro
     - Kit cell
     - Contents
     - Rows used
   * - 0 to 3
     - fakeram7_256x256
     - LSTM gates i, f, g, o, each 64 outputs x 128 inputs
     - 256 (2 groups x 128)
   * - 4
     - fakeram7_256x256
     - Embedding, 128 symbols x 64
     - 256 (2 per symbol)
   * - 5
     - fakeram7_256x256
     - Projection, 128 outputs x 64 inputs
     - 256 (4 groups x 64)
   * - 6, 7
     - fakeram7_256x256
     - Vocabulary, 128 outputs x 128 inputs
     - 512 (4 groups x 128)
   * - frame buffer
     - fakeram7_64x256
     - 16 frame slots of 4 beats
     - 64

A matrix W with O outputs and N inputs is stored in O/32 groups of N rows.
Row r = g*N + n holds W[32g+k][n] in byte k (bits 8k+7:8k), for k = 0 to 31.
The inputs of a gate matrix are the embedding e[0..63] followed by h[0..63].
The vocabulary matrix uses global rows 0 to 511, where row r is in macro 6 if
r < 256 and in macro 7 at row r - 256 otherwise. The embedding of symbol s is
in macro 4 at row 2s (e[0..31], byte k = e[k]) and row 2s+1 (e[32..63]).
The network has no bias terms because the weight macros are full.

Frame slot s of the frame buffer uses rows 4s to 4s+3, one per beat.

The project's models of both macros (``tb/macros/``) behave as follows, and
the RTL relies on nothing else.

- On a rising ``clk`` edge with ``ce_in`` = 1 and ``we_in`` = 1 the word is
  written as it is (a plain write).
- On each rising edge with ``ce_in`` = 1, ``rd_out`` takes the old word at
  the address, also on a write.
- After an edge with ``ce_in`` = 0, ``rd_out`` is unknown.
- An unknown ``ce_in`` corrupts the array, and so does an unknown ``we_in``
  or address while ``ce_in`` = 1.

``rd_out`` is therefore valid only in the cycle right after an enabled access.
The macro clock pins get the ungated ``clk``.

The rows of a pass are read in rising order, a replayed read follows a stall
cycle with the enable low, and host row accesses come a handshake apart. A
weight macro enabled for the same row in two cycles in a row has therefore
been enabled without an access, and in testbench runs its model reports an
error.

Decoding
========

The engine keeps the predictor state (h, c) and the predictor output pred.
One predictor step for symbol s looks up the embedding e = EMB[s], runs the
four gate matrices on x = [e, h], updates c and h, and projects the new h to
pred.

The state at the start of an utterance is the result of one predictor step on
blank (symbol 0) from h = 0 and c = 0. Because it depends only on the weights,
it is computed once when the engine is started (START, about 1,300 cycles),
kept as h_start, c_start and pred_start, and loaded in one cycle at each
utterance start. Counted from the request of its read, an utterance's first
frame then costs the same as any other frame. Cycle budget gives the cost of
the boundary itself.

Each frame t of an utterance is decoded as follows.

1. The vocabulary passes compute the 128 logits from the frame and pred,
   the blank penalty is applied to logit 0, and the argmax k is taken, with
   ties going to the lower index.
2. If k is 0 (blank), decoding moves to frame t + 1.
3. Otherwise the word (t mod 512, k, log-probability) is sent, one predictor
   step runs for k, and the frame is scored again from step 1.
4. When LIMIT symbols have been emitted for the frame, the predictor step for
   the last one still runs, and the frame is then left as if it were blank.
   On the frame marked last the step is skipped, because its state is never
   used.

LIMIT is the 4-bit symbols-per-frame limit register (1 to 15, and 0 acts
as 1). After the frame marked last, the engine sends one end-of-utterance word.
Words leave in decision order, and the end-of-utterance word waits until the
last symbol's log-softmax word has been pushed.

An utterance starts with the first frame after START, with the frame that
follows a frame marked last, and with any frame marked first. A frame marked
first while an utterance is running cuts that utterance. No end-of-utterance
word is sent for the cut utterance, the start state is loaded and the frame
index restarts at 0.

Blank penalty
-------------

Greedy decoding drops words when blank wins by a small margin. To avoid
this, a fixed penalty P can be subtracted from the blank's logit before each
decision. P is set in the BLANK_PENALTY register (0x1000C, bits 15:0,
unsigned Q6.10, 0 to 63.999, reset 0). Each time a frame is scored, the
blank's logit is replaced before the argmax and before the logit store:

.. code-block:: text

   l[0] = max(-32768, l[0] - P)

The decision and the log-softmax of an emitted symbol therefore both see the
penalized value. Logit 0 is the first value that requantizer unit 0 drains
for the vocabulary matrix (drain index 0). Unit 0 also drains logits 32, 64
and 96 first in the later groups, and these are not changed. Ties still go to
the lower index, so a penalized blank that ties a symbol wins. With P = 0 the
decisions, the words and their timing are those of release 1.1.

BLANK_PENALTY (``penalty_q`` in ``ahb_slave``) is written under the rules of
LIMIT and SCALE_*, so a write gets ERROR while the engine is enabled or busy
or its core is in reset, and a read always gets OKAY. At START the core
copies P together with LIMIT and SCALE_*, in bits 145:130 of the
configuration word ``link_config``, into ``cfg_penalty`` of ``host_port``,
and the engine uses only that copy. A core reset clears ``cfg_penalty`` and
keeps the register. A fabric reset returns the register to 0 and leaves the
copy, with which decoding goes on. ``link_config`` belongs to the request
payload, which has no reset, and the next START after either reset copies
the register as it then stands. The rules at the AHB port are given in
*Ascoli-RNNT interface*, section Configuration across resets.

Pipeline timing
===============

Cycle t is the cycle in which the issue registers of ``seq_ctrl`` hold a row
operation. The weight row path has these stages.

.. list-table:: Weight row path
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - t
     - Issue registers hold the macro, row, kind, operand index, first and
       last flags, matrix and group
   * - t+1
     - Pin registers of ``weight_store`` drive the macro, which reads at the
       end of the cycle
   * - t+2
     - ``rd_out`` valid, gather stage 1 (one register per macro pair)
       captures it
   * - t+3
     - Gather stage 2 (OR of the four pair registers) captures
   * - t+4
     - ``row_data`` and the operand copies are valid, and the lanes capture
       weight and operand
   * - t+5
     - Product register captures
   * - t+6
     - Accumulator captures
   * - t+7
     - Capture register takes the accumulator on a pass's last row
   * - t+8
     - ``cap_valid``, with the matrix and group of the capture
   * - t+12+j
     - ``requant`` outputs elements 32g+4j to 32g+4j+3, for j = 0 to 7

The operand path selects the element at t+1, adds enc and pred at t+2 (for
vocabulary passes only), looks up tanh at t+3 and presents four registered
copies, one per lane group of 8 lanes, at t+4. Gate and projection operands
take the same latency without the adder and table. Embedding rows are
captured into the embedding register from ``row_data`` at t+4.

A frame-buffer read is issued at t and performed at the end of t. Its data is
valid at t+1 and captured into the frame register at the end of t+1. A slot
is released only after its fourth beat has been captured, not when its read
is issued.

Passes follow each other with no gap. The projection must not read h[n]
before the cell has written it. The second group's o pass ends 1,024 rows
after the first gate row, its requantized values start 12 cycles later, and
the projection reaches element 32 only 32 rows after it starts, so a cell
pipeline of up to about 20 cycles from requantization to the h write costs
nothing. The order follows from this fixed schedule, and an assertion in
``operand_unit`` fails if a projection row selects an element of h that the
cell has not yet written.

Cycle budget
------------

The throughput bounds are 1,900 cycles from an emitted symbol's decision to
the next decision and 560 cycles for a blank frame. The tables count clk
cycles from a decision in cycle D, with one cycle from the decision to the
next issue and the 2-cycle argmax latency of ``logit_unit``.

.. list-table:: Symbol to next decision
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Decision (``dec_valid``)
     - D
   * - First embedding row issued
     - D+1
   * - First gate row issued (embedding captured at t+4, selected at t+1)
     - D+5
   * - First projection row (8 passes of 128 rows later)
     - D+1,029
   * - First vocabulary row (4 passes of 64 rows later)
     - D+1,285
   * - Last vocabulary row (4 passes of 128 rows)
     - D+1,796
   * - ``cap_valid`` of the last group
     - D+1,804
   * - Last requantized logits
     - D+1,815
   * - Next decision
     - D+1,817

.. list-table:: Blank frame
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Decision
     - D
   * - First frame-buffer read issued (next frame already complete,
       requested at D)
     - D+1
   * - First vocabulary row (beat 0 captured at t+1)
     - D+2
   * - Last vocabulary row
     - D+513
   * - ``cap_valid`` of the last group
     - D+521
   * - Last requantized logits
     - D+532
   * - Next decision
     - D+534

``seq_ctrl`` adds no control cycles to these, so the engine takes 1,817
cycles per symbol and 534 per blank frame. Waiting for a frame and stall
cycles are not counted.

After the symbol that reaches LIMIT, the predictor step is followed by the
next frame's vocabulary passes. When that frame is complete and not marked
first, its read is requested one row before the last projection row, and its
first vocabulary row follows the last projection row with no gap. If that
frame is not complete one row before the last projection row, its read is
requested when it is, and the symbol interval is 1,818 cycles. Any wait for
the frame is not counted, and loading it takes one counted cycle. The blank
interval is counted from the request of the frame's read, which gives 534
cycles after a LIMIT frame as well. The registers PERF_SYMBOL and PERF_BLANK
record the longest intervals, as defined in *Ascoli-RNNT interface*, section
Registers.

An utterance boundary after a blank decision adds 4 cycles, because the next
utterance starts only when the last vocabulary row of the previous frame has
drained. The first decision of the next utterance therefore comes 538 cycles
after the last one when its frame is complete, after an end-of-utterance word
and at a cut alike. After a symbol that reaches LIMIT, the next utterance's
first decision comes 1,843 cycles after it at a cut and 672 cycles after it
when the symbol's frame was the last, when its frame is complete.

Argmax stage 1
--------------

Stage 1 of the argmax in ``logit_unit`` takes the four logits that the
requantizer units deliver in one cycle and keeps the larger of logits 4j and
4j+1 and the larger of 4j+2 and 4j+3, with their offsets. Logit 0 goes from
unit 0's result register straight into this stage. A subtraction in series
with the compare would put a second carry chain into that cycle, so the
penalty is folded into the compare, and no cycle is added.

- The compare of logit 1 (v) against the penalized blank adds v, P and the
  inverted l[0] in one carry-save row and resolves v + P - l[0] - 1 in one
  18-bit carry chain. Its sign bit is clear exactly when v > l[0] - P.
- The floor flag, l[0] + 32,768 < P, is a 16-bit unsigned compare formed
  beside it (l[0] with its sign bit inverted is l[0] + 32,768). When the
  flag is set, v wins unless it is -32,768.
- max(-32768, l[0] - P) is formed in parallel, as the 16-bit difference or
  as -32,768 when the flag is set, and drives the logit store and the data
  input of the select.

The compare path gains one full-adder row and keeps one carry chain. The RTL
is written in this form, so that synthesis keeps the structure.

Stall
=====

The engine stalls as a whole when the output FIFO backs up or when it waits
for a frame that is not yet complete.

.. code-block:: text

   stall_wanted = run & (fifo_almost_full_q | (wait_frame_q & ~frame_ready_q))
   stall_next   = stall_wanted | stall_hold_q

``run`` is set while ``seq_ctrl`` is inside an utterance. It is clear while the
engine is idle, while it computes the start state and while it waits for an
utterance to start. A stop or a host access is therefore not blocked by a
stall. ``fifo_almost_full_q`` is set when the FIFO holds 3 or more words. All
inputs are registered. ``stall_hold_q`` is set in the first cycle of a stall
and stretches each stall to at least two cycles.

``stall_q`` and one copy for each region (lane groups 0 to 3, gather, operand,
cell units, control) are loaded from the same ``stall_next``. No copy is
loaded from another copy, or the lanes would fall out of step. The copies have
their own names so that synthesis keeps them apart. Each copy drives its
region's clock gate (``clock_gate``, enable = not stall). The datapath
registers are thereby frozen from the cycle after the stall condition was
registered.

Reading of the requirement
--------------------------

The requirement freezes every datapath flop and SRAM enable during a stall.
The encoder write side (``enc_ingress`` and the frame buffer's write access)
and the symbol read side (``sym_egress``) are interface logic and keep running.
A frozen write side would keep a dry buffer from ever filling, and a frozen
read side would keep a full FIFO from ever draining. Pulses from the frozen
engine to these units (slot release, word push) are qualified with
``stall_q`` so that none is repeated.

Replay of reads in flight
-------------------------

A read in flight when a stall begins would be lost, because ``rd_out`` turns
unknown after the first edge with ``ce_in`` low, and an encoder write to the
frame buffer also replaces it. Each macro port (8 weight macros and the frame
buffer) therefore keeps the address of its last engine read, that is the last
read issued in a cycle without stall, and reads it again in the stall's last
cycle (``stall_release`` = ``stall_q`` and not ``stall_next``). The frame
buffer holds encoder writes off in that cycle. In the other stall cycles all
engine macro enables are 0. Because a stall lasts at least two cycles, the
enables are still frozen in the first cycle after the condition, and after
the stall ``rd_out`` holds the same word as before it.

Frame register and frame-complete wait
--------------------------------------

The frame being scored is held in the 1,024-bit frame register of
``operand_unit``, loaded by four reads when the frame starts. Encoder writes
during scoring therefore cannot change the operand. Engine reads take priority
over encoder writes, and the two-entry skid absorbs a write that is held off.

``seq_ctrl`` never reads an incomplete frame. At a frame advance it waits until
the registered complete flag of the read slot is set, and the stall condition
is raised from that wait.

Clock gating
============

Every stored register group of 8 bits or more that loads under an enable is
clocked through a gate of its own (``group_gate``, an ICGx1) instead of
holding its value through an enable multiplexer. The groups are the operand
stores (frame, embedding, h, pred and the start state), the cell's
pre-activation buffers, cell state and start copy, the logit and
requantizer captures, the sequencer's word, interval and performance
registers, the weight port address registers and the fabric's staging,
request, status and read buffers. Release 1.1 had 328 group gates, and
the blank penalty adds one for BLANK_PENALTY. Its 16 bits in ``link_config`` load
with the gate of the configuration word, and ``cfg_penalty`` with the gate of
the configuration copy, whose enable holds the core reset.

A group gate in a core region takes its clock from the region's gated clock.
A stall therefore closes it whatever its enable holds, because the frozen
sequencer can hold a load condition at 1 as firmly as at 0. The groups on the
ungated clock that a stall freezes (the output FIFO's ring entries) carry
the stall term in their enables. Groups that the stall must not freeze (the
encoder skid, the symbol output register, ``host_port`` and ``ahb_slave``)
keep their own enables. A gate's enable is every condition under which the
group loads, its synchronous reset included, so that a core or fabric reset
still clears the configuration and performance registers. The test enable of
every gate is ``scan_en``.

Each gate wrapper checks in simulation that no edge passes while its
region's stall copy is set (``group_closed_in_stall``). Groups that the stall
must not freeze tie that input low.

Clocks, resets and crossings
============================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Functional mode
     - Shift mode
     - Logic
   * - ``clk``
     - 909 ps (1.1 GHz) or 800 ps (1.25 GHz), by grade
     - 10 ns
     - Engine, streams, ``host_port``, core reset
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - ``ahb_slave``

The two clocks are asynchronous. Timing must be met at the SS corner (0.63 V,
100 C) with 5% OCV, and hold also at the FF corner. The setup uncertainty is
3% of each period in functional mode (27.3 ps and 75 ps) and 300 ps in shift
mode, and the hold uncertainty is 8 ps. The SRAM macros have a typical timing
view only, so the constraints derate their own delays by 10% each way
rather than 5%.

Every crossing between ``ahb_slave`` and ``host_port`` is a four-phase
request and acknowledge handshake, with each control bit entering a two-flop
synchronizer (``sync_2ff``). The sender holds its data from raising the
request until the acknowledge returns, and the receiver captures the data
only with an enable that includes the synchronized request or acknowledge.
There are four channels.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 16 62

   * - Channel
     - Direction
     - Content
   * - Request
     - fabric to core
     - Row read, row write (macro, row, 256 bits), enable with the images
       of LIMIT, BLANK_PENALTY and SCALE_* (``link_config``, 146 bits), or
       disable. The core answers with an acknowledge, an error flag and, for
       a read, the row.
   * - Status
     - core to fabric
     - ENABLED, BUSY, OUTPUT_STALLED and the four performance registers
       (``link_status``, 67 bits). A new snapshot is sent as soon as the
       previous one is acknowledged.
   * - Core reset notice
     - core to fabric
     - Raised during a core reset and held after it until the fabric
       acknowledges. The core's end of the link is up only after the fabric
       has dropped that acknowledge again.
   * - Fabric reset notice
     - fabric to core
     - Raised during a fabric reset and held until the core acknowledges.
       The fabric's end of the link is up only once this handshake has
       completed.

The fabric acknowledges the core's notice only once its own request has been
withdrawn, and the core acknowledges the fabric's notice only when it is not
serving a request. A request cut by a reset is therefore carried out whole or
not at all. The request payload and the staging buffer have no reset, so that
a fabric reset cannot change them while the core still reads them. After a
CTRL write, and after either reset, the fabric waits for a snapshot taken
after the event before it serves an access that needs the core. The rules
that follow at the AHB port, with their windows, are given in *Ascoli-RNNT
interface*, section Resets.

OUTPUT_STALLED comes with release 2.1's metal change 1 and is the 67th bit
of ``link_status``. Its record flop in ``host_port`` is set in every cycle in
which ``run & fifo_almost_full_q`` holds and cleared by START and the core
reset. That flop runs on the free ``clk``, because the stall that it records
freezes the gated regions in the same cycle. The snapshot bit loads with the
status snapshot group in ``host_port``, and its copy in ``ahb_slave`` loads
with the fabric's status group, so the bit crosses inside the existing
handshake.

The constraints bound each crossing with a maximum delay and exclude it from
hold checks, with the reason written beside them.

Clock tree
----------

``clk`` reaches the registers directly, through the eight region clock
gates, one for each stall copy, and through the group gates behind them or on
the ungated clock. The nine SRAM clock pins are taken off
``clk`` before the tree is built, because the tree builder would otherwise
give them a tree of their own, clocked well apart from the registers around
them. After the tree is built, each macro clock pin is fed by a chain of
buffers of its own from an ungated tree net of true polarity that drives no
clock gate. The buffers stand at most 100 um apart, with the last one beside
the pin. Of the candidate nets, the one at which the macro is clocked closest
to 40 ps ahead of the registers is kept. The macros therefore sample early,
which meets most of the 50 ps of hold at their inputs without delay cells.
The chains are kept out of the timing repairs so that the lead is not lost.
The constraints are read again with propagated clocks once the tree exists.

Core reset
----------

``rst_n`` is synchronized for both assertion and release by two flops in
``reset_sync`` and then loaded into a reset register, which may be cloned and
is the synchronous reset of the core registers that need one. No register
anywhere has an asynchronous reset, because the kit has no scan flop with a
reset and all flops must be scan flops. ``enc_ready`` and ``sym_valid`` are
flops whose next value is forced to 0 from the synchronizer output. They are
therefore low in every cycle in which the reset register is set, and no
handshake completes at the edge where the reset takes effect. ``rst_n`` must
stay low for at least 3 ``clk`` edges. Outputs are undefined until then.
Because every reset is synchronous, the reset register is an ordinary scan
flop and needs no bypass in scan test. In ``test_mode`` it is held clear, so
that a capture cycle never resets the state that the chains have loaded.
``rst_n`` then reaches nothing but the synchronizer.

A core reset alone does the following.

- The engine is disabled, and its configuration copy, P included, is
  cleared. It stays disabled until software writes ENABLE = 1 again.
- All frame slots are emptied and the output FIFO is cleared.
- After the reset, ``enc_ingress`` drops beats until a beat with ``enc_first``
  arrives. The cut utterance ends without an end-of-utterance word.
- While the core is in reset, as the fabric sees it, weight accesses, CTRL
  writes and LIMIT, BLANK_PENALTY and SCALE_* writes get ERROR and
  STATUS.CORE_RESET reads 1. The fabric registers keep their values.

Fabric reset
------------

``hresetn`` is released on an ``hclk`` edge by the system, as AHB-Lite
requires. It is used directly as a synchronous reset and timed as an
``hclk`` input. A fabric reset alone resets the fabric registers
(BLANK_PENALTY to 0) and the fabric ends of the handshakes. The core keeps
decoding with its enable and configuration copy. CTRL can then read 0 while
STATUS.ENABLED reads 1. A
request in flight is carried out whole or not at all, as described above. The
rules at the AHB port are given in *Ascoli-RNNT interface*, section Resets.

Test
====

The block has full scan in eight chains. Chains 0 to 6 are on ``clk`` and
chain 7 on ``hclk``. The chains are stitched after global placement, and
``scan_out`` is tied to 0 in the RTL. A chain takes the registers of one
clock net (one gate's group) together, walked by place, and the groups in the
order of their centres. A hop between two groups sees the derate of both
subtrees below the point where their clocks part and needs a hold buffer far
more often than a hop inside a group.

The flops of the blank penalty are scan flops like the rest. BLANK_PENALTY
and bits 145:130 of ``link_config`` are fabric registers and join chain 7,
and ``cfg_penalty`` is a core register beside the configuration copy. A flop
placed by distance alone could land in a chain of the other clock, which the
chain check rejects.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation at 909 or 800 ps and 2.5 ns
   * - ``shift``
     - 1
     - 1
     - Both clocks at 100 MHz, clock gates open through their test enable
       (``scan_en``), reset register held clear

Size
====

The requirements estimated about 48,000 cells plus the nine SRAM macros. The
RTL of release 1.1 synthesizes to 60,632 standard cells and the nine macros at
the slow corner with LVT cells (run cells-2, ``make cell-report``). 19,370 of
the cells are flops and 336 are clock gates, and the standard cells take
9,955 um2. Release 1.0's RTL gave 77,794 cells and 11,851 um2 (run cells-1),
and the outline below was derived from that size at RTL freeze, so it stays.
The lane count stays at 32, because 16 lanes would double every decision
interval.

.. list-table:: Synthesized cells by class
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Release 1.0
     - Release 1.1
     - Share in 1.1
   * - Flops
     - 19,788
     - 19,370
     - 31.9%
   * - Inverters on flop outputs
     - 9,310
     - 7,219
     - 11.9%
   * - Inverters on flop inputs
     - 3,243
     - 614
     - 1.0%
   * - Enable multiplexers (at least)
     - 13,746
     - 217
     - 0.4%
   * - Other multiplexers
     - 2,041
     - 1,934
     - 3.2%
   * - Adders (full adders and majority gates)
     - 3,964
     - 3,738
     - 6.2%
   * - Table logic
     - 1,212
     - 1,230
     - 2.0%
   * - Buffers
     - 287
     - 191
     - 0.3%
   * - Clock gates
     - 8
     - 336
     - 0.6%
   * - Other logic
     - 24,195
     - 25,783
     - 42.5%

.. list-table:: Synthesized cells by unit
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.0
     - Release 1.1
     - Flops in 1.1
   * - ``mac_array``
     - 18,162
     - 17,668
     - 3,423
   * - ``operand_unit``
     - 16,968
     - 11,842
     - 5,228
   * - ``lstm_cell``
     - 11,341
     - 8,364
     - 3,399
   * - ``requant``
     - 8,902
     - 8,591
     - 943
   * - ``logit_unit``
     - 8,502
     - 4,386
     - 2,254
   * - ``weight_store``
     - 4,163
     - 3,644
     - 1,436
   * - ``ahb_slave``
     - 2,846
     - 1,878
     - 931
   * - ``enc_ingress``
     - 2,298
     - 1,245
     - 591
   * - ``host_port``
     - 1,653
     - 1,212
     - 741
   * - ``seq_ctrl``
     - 1,013
     - 931
     - 270
   * - ``sym_egress``
     - 473
     - 325
     - 141
   * - Region gates, ``stall_gen``, ``reset_sync``
     - 25
     - 25
     - 13
   * - Inverters between units
     - 1,457
     - 530
     - 0

The unit counts add up to 60,641 with the macros, eight in ``weight_store``
and the frame buffer in ``enc_ingress``.

The group gates took out the enable multiplexers and the inverters that fed
each held value back from the flop's inverted output. Release 1.1 also
removed 162 flops that always loaded 0 (five carry bits in each lane and the
two low bits of the requantizer's output index) and the second copy of the
weight write row in ``weight_store``. The four requantizer units stay, since
two would lengthen the drain past the sequencer's drain count.

Most of the remaining difference from the estimate follows from the kit's
scan flop, which has only an inverted output. Synthesis keeps every register
at its written polarity, and the inverting multiplexer shapes exist only in
the fractional drives, which synthesis and the layout bar (run inverters-1).
Inverters restore the polarity at 7,833 places, mostly on register-to-register
copies and in front of select logic.

Floorplan
=========

The die is a rectangle 1.6 times as wide as it is high, sized for 54%
utilization of cells and macros over the core area at the floorplan, before
scan flops, buffers and the clock tree. The outline was derived once from the
synthesized area at RTL freeze and is now fixed in the layout settings as the
die and core boxes, so later changes in synthesis do not move it. The scan
flops, taps and repair buffers added after the floorplan raise the figure,
and the placed utilization (57.3% in run place-7) is reported rather than
held to 54%.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Weight macros (33.25 x 84.0 um)
     - 8 x 2,793 um2 = 22,344 um2
   * - Frame buffer (33.25 x 46.8 um)
     - 1,556 um2
   * - Synthesized cells at RTL freeze
     - 11,851 um2
   * - Cells and macros
     - 35,751 um2
   * - Core area at 54%
     - 35,751 / 0.54 = 66,206 um2
   * - Core width, sqrt(1.6 x area)
     - 325.47 um
   * - Core height
     - 203.42 um
   * - Die, with margins of 3.2 um at the sides and 2.0 um at the top and bottom
     - 331.869 x 207.418 um = 68,836 um2
   * - Core on the row and site grid
     - (3.240, 2.160) to (328.644, 205.200) um = 66,070 um2
   * - Utilization on that core at the floorplan
     - 54.1%

The side margins are 1.6 times those at the top and bottom, so the die keeps
the core's 1.6:1 aspect. The core's corners are moved inwards onto the first
whole row (0.27 um) and site (0.054 um), and the die keeps the unrounded size.
The RTL was frozen at commit ``34fccf9``, and the synthesized area is that of
the flat netlist read at the floorplan.

Macros
------

The eight weight macros form a wall on the east side in two rows of four. Each
row holds two mirrored pairs (MY on the west, R0 on the east) whose pins face
a shared channel. The kit places all signal pins of these macros on the west
edge on M4, and only R0 and MY are allowed. With channels of 14 um the wall is
4 x 33.25 + 2 x 14 = 161 um wide and 2 x 84 = 168 um high, which leaves 35 um
of rows between its two rows for the core height of 203 um.

Channels must be at least 14 um wide. A narrower row beside a macro gets no
tap cells from the standard tap insertion, its nearest tap is then over 30 um
away, and its rails are cut off from the grid. Taps in the channels are
placed by script, and each channel has a VDD and VSS strap pair.

Each macro input needs about 50 ps of hold at each corner. The macro clocks
lead the registers (see Clock tree), and the placement density of 0.62 leaves
room for the hold buffers that repair the rest.

The frame buffer stands in the south-west corner of the core in MY, with its
pins facing east. It is placed away from the middle of the encoder pins, which
leaves room for the skid and input registers next to the pins.

Keep-out
--------

The die's process-monitor and thermal-sensor site needs a keep-out of 25 x 25
um centred at 40% of the die width and 55% of its height. It has a placement
blockage, routing blockages on M1 to M4 and no rails. In the frozen outline
its centre is at (132.75, 114.08) um and it spans x = 120.25 to 145.25 um and
y = 101.58 to 126.58 um. With the wall against the east edge of the core, its
west face is at 328.64 - 161.0 = 167.64 um. The 22.4 um strip between the
keep-out and the wall is wide enough for tapped rows and is left open.

The site's own signals and supply must reach the chip, and the block
surrounds the square below M5 and covers it above. A corridor 5 um wide
therefore runs from the square to the north edge, where the chip's fabric
lies. The block routes nothing on M7 in the corridor, and nothing on M5 and
M6 where the corridor crosses the square, so the chip can climb from M4 in
the square to M7 and leave northwards. The corridor ends 1 um inside the
square's east edge, at x = 139.25 to 144.25 um, which lies between two pairs
of M9 straps, whose via stacks reach every layer. Its 78 M7 tracks cross the
block's horizontal wiring on M6 and below, and the block's north pins, which
are on M5, do not meet it.

The flow fences no unit, so timing-driven placement decides where each unit
lies between the frame buffer and the macro wall. The keep-out lies in that
area. The gather, operand and stall nets that cross it run above M4, on M5
and M6 clear of the corridor where it crosses the square and on M7 clear of
the whole corridor, and the others route around it.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 14 52 17 17

   * - Edge
     - Ports
     - Count
     - Layer
   * - West
     - ``enc_*``
     - 260
     - M4
   * - North
     - ``sym_*``, ``ahb_*``, ``hclk``, ``hresetn``
     - 135
     - M5
   * - South
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 20
     - M5
   * - East
     - none (macro wall)
     - 0
     -

Power grid
----------

Signals are routed on M2 to M7. The core grid has rails on M1 and M2 along
the rows and VDD and VSS straps on M9, 1.6 um wide and 2.0 um apart, joined
to the rails by via stacks. The M9 pitch is a third of the 80.5 um pitch of
the macro channels, 26.8 um, so that one strap pair lies over each channel,
and the core holds twelve pairs. Over the macros, M5 straps take the macros'
M4 supply pins up to M8 straps, which join the M9 straps. The supply pins are
the twelve M9 straps of each rail.

The keep-out cuts the rails of the rows that cross it, and the M9 pair
over it has no rails below it to drop to, so those rails would end about
19 um from their last stack on the west side. An M3 pair, 0.306 um wide and
0.216 um apart, runs the height of the core just outside each of the
keep-out's west and east edges and joins the M2 rails at every row. It ties
the rails' ends to the whole rails above and below the keep-out. It lies
outside the keep-out and the corridor and below M8, so the abstract does not
change. Without it the 1.25 GHz layout dropped 5.7% on VSS at a clock leaf
buffer at the west dead end (run signoff-12), and with it 1.6% (run
signoff-ir-1).

From release 2.1 no cell is legalized under a pair. A cell there reaches M3
only sideways on M2, and two such cells side by side left M2 shorts that the
router could not mend (run base-1). Placement blockages over each pair, two
sites wider on each side and cut around the taps and end caps, stand from
global placement, so that the placer sees them, to the fill, and fill cells
then go under the pairs.

The static IR drop must stay within 3% of 0.63 V, which is 18.9 mV on each
rail, at the SS corner, where sign-off judges power and the drop. The block
is signed off flat against this figure. In the chip its drop adds to that of
the chip's grid, so it counts against the chip's own 3% budget (see
*Ascoli-RNNT integration notes*, section Power). The load counts each weight
macro at 4 mW and the frame buffer at 2 mW at 1.1 GHz, and at 4.55 and
2.28 mW at 1.25 GHz, since their clock pins switch on every edge, plus the
logic's power from the workload's activity. The strap pitch follows from the
channels rather than from this budget, and sign-off measures the drop with
every M9 pin strap held at the supply. Figures that rest on the abstract SRAM
models are estimates.

LVT is the base threshold voltage. SLVT cells must stay at or below 28% of the
cells. From release 2.0, synthesis and the layout's timing repairs may take
SLVT data cells, while every register, clock gate and clock tree buffer stays
LVT, so that the tree's latency does not move with the swaps. The floorplan
check counts the share and checks the registers and the tree on the final
layout.

Spare cells
-----------

A fix found after the base layers are made is cheapest in metal alone, and a
metal-only change can only wire up cells that the base already holds. From
release 2.1 the block therefore carries groups of spare cells. They serve no
function of the base, are counted and reported apart from the logic, and
are the one kind of cell in the block whose outputs are open.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 26 34 10 30

   * - Instances
     - Cell
     - Count
     - Inputs tied to
   * - ``ff0``, ``ff1``
     - ``SDFHx1_ASAP7_75t_L``, the design's scan flop
     - 2
     - tie-low (D, CLK, SE and SI)
   * - ``nand0`` to ``nand3``
     - ``NAND2x1_ASAP7_75t_L``
     - 4
     - tie-high
   * - ``nor0`` to ``nor3``
     - ``NOR2x1_ASAP7_75t_L``
     - 4
     - tie-low
   * - ``aoi0``, ``aoi1``
     - ``AOI22x1_ASAP7_75t_L``
     - 2
     - tie-high
   * - ``oai0``, ``oai1``
     - ``OAI22x1_ASAP7_75t_L``
     - 2
     - tie-low
   * - ``xor0``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - tie-low
   * - ``ao0``, ``ao1``
     - ``AO22x1_ASAP7_75t_L`` (the kit has no MUX2)
     - 2
     - tie-low
   * - ``inv0`` to ``inv2``
     - ``INVx1_ASAP7_75t_L``
     - 3
     - tie-high
   * - ``buf0``, ``buf1``
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - tie-low
   * - ``nand_slvt``, ``inv_slvt``, ``buf_slvt`` (dense groups only)
     - ``NAND2x1``, ``INVx1`` and ``BUFx2`` in SLVT
     - 3
     - as their LVT twins
   * - ``bufx4_0``, ``bufx4_1`` (dense groups only)
     - ``BUFx4_ASAP7_75t_L``, twice the drive of the group's buffers
     - 2
     - tie-low
   * - ``tielow``, ``tiehigh``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 2
     - (not counted as spares)

The cells are the synthesized netlist's common drive strengths. A group's
instances are named ``spare_gNN_`` followed by the role above, and its tie
nets ``spare_gNN_tie_low`` and ``spare_gNN_tie_high``, apart from the tie
cells' names, because a net and a cell of one name stop the netlist readers.
A spare flop's clock pin is tied low, so it is no sink of the clock tree and
burns no clock power. Groups in regions where release 2.0's layout is dense
in SLVT cells also hold the SLVT twins and the stronger buffers, because a
metal-only change cannot swap or size a cell on a tight path at 0.8 ns. A
group is dense when the standard cells within 25 um (Manhattan) of its point
in release 2.0's layout (run route-11) number 100 or more and hold SLVT
cells at more than twice the block's share of 5.9%. The map of those cells
is generated from route-11's DEF by ``scripts/slvt_map`` into
``flow/slvt_map.txt``.

Groups stand on a staggered grid: points 50 um apart along a row of groups,
rows of groups 25 um apart, every other row shifted by 25 um, which keeps
every open point within 25 um of a point. The grid starts 37.5 um east of
the core's south-west corner and runs one step past the core. A point that
falls on a macro, its halo, the keep-out or outside the core moves to the
nearest open row within 25 um, which puts groups along the wall's faces and
the core's edges. Each channel of the wall gets two groups, at a quarter and
three quarters of its height. A candidate within 20 um of a group already
kept is dropped, grid points first, then channels, then the moved points,
nearest first. The layout script finds rows, macros, the keep-out and the
blocked strips by query and types in no coordinate.

The spares are inserted in the hook after global placement and legalized
with the logic before the clock tree, so that the tree, the repairs, the
routing and the fill all see them. Spare gates and tie cells are dont_touch,
so that no repair sizes or removes them. The spare flops are not, because
the tree builder stops at a flop that it may not touch, and ``make
spare-count`` shows that every stage's database holds the same spares. The
tie nets route on M2 to M4 and never above, so that a change can cut and
rewire them on those layers. The placement hook's setup check passes the
warning on unclocked register pins only when its pins are exactly the spare
flops' clock pins.

In the base's build (run signoff-16) the 61 groups hold 1,377 spare cells,
1.89% of the block's 72,667 placed standard cells, with 122 tie cells
besides, and 7 groups are dense. No placed standard cell lies farther than
25.2 um from a group, and the spare flops lie a median of 3.4 um and at most
75.6 um from the nearest sink of a clock leaf net. The floorplan check gives
the spare count, the groups, the worst Manhattan distance from any placed
standard cell to a group, and each spare flop's distance to the nearest sink
of a clock leaf net. The chain check and the scan flush count the spare
flops apart, as scan cells outside the chains, and the equivalence checks
read the spares as they are, without excluding them.

Metal-only changes
------------------

A metal-only change leaves every base layer as it is: the cells, their
places and orientations, the taps, tie cells, fillers and decaps. It may
alter M1 to M4 and the vias V1 to V3 only. V4 and everything above it (M5
to M9, the M8 and M9 grid, the supply pins and the corridor's M7 tracks) are
held, and so are the M3 feed pairs beside the keep-out. Such a change:

- wires up spares by name and adds, removes, swaps, sizes and moves no cell,
- clears dont_touch on exactly the spares that it uses,
- routes no existing net again: a net that gains a load keeps its wiring,
  and the new pin gets a branch on M2 to M4 to an M2 or M3 landing of that
  net, and a net that loses a pin loses only the stub to it,
- clocks a spare flop from an M2 or M3 landing of a nearby sink of the right
  clock leaf, and puts it on a chain of its own clock beside its group,
- routes with the base's routing obstructions over the keep-out and the
  corridor in place, so that no new wire enters the keep-out below M5,
- meets hold with spare buffers alone.

Metal change 1
--------------

Release 2.1's change (STATUS[3] OUTPUT_STALLED and REVISION) is written as
connections of spare pins, one line each, in ``eco/m1_change.txt``, and
``make m1-layout`` builds it on the base's final layout. It uses 39 spares
of four groups:

.. list-table:: Spares of metal change 1
   :header-rows: 1
   :widths: 12 48 40

   * - Group
     - Beside
     - Function
   * - g38
     - the run and almost-full registers
     - the output stall record on ``clk`` (``spare_g38_ff0``) and its next
       state, three gates
   * - g39
     - the status registers
     - the snapshot bit 66 (``spare_g39_ff0``, on the status snapshot's
       gate), the fabric copy (``spare_g39_ff1``, on the AHB-Lite slave's
       status gate), a hold buffer, and the read data of STATUS[3] and
       REVISION bit 1
   * - g42
     - the read data registers
     - REVISION's read data bits 0, 2, 8 and 13
   * - g53
     - the address registers
     - the decodes of index 10 and index 1, and the remap of index 10 to
       index 1
     
REVISION takes STATUS's decode whole: while ``addr_q`` holds index 10 of the
register page, the slave's logic sees index 1 (``addr_q[2]`` set, ``[3]`` and
``[5]`` cleared), so its response, its wait for a fresh snapshot and its
read-only rule are STATUS's. Its read data then has bits 0, 8 and 13 set and
bits 1 and 2 cleared at the read data registers' inputs, while the fabric is
out of reset. Each remapped address bit keeps its scan successor on the
register's own output, and each new flop joins a chain of its own clock
between two neighbours on its leaf, with their scan enable.

The stage makes the change in four steps, each with its own check:

1. ``flow/m1_stage.py prepare`` moves the pins, cuts each leaving pin's stub
   (the wires that touch the pin, and then every wire that the cut leaves
   as a dead end), stops if a cut reaches V4, and picks each branch's
   landing on the nearest M2 or M3 wire of its net. A net that used a
   leaving pin's metal as a path is split by the cut, and each split-off
   piece gets a branch back to the main piece. A piece of metal that the cut
   leaves under the minimum area gets a patch on its own layer.
2. ``flow/m1_route.tcl`` turns every other net's wires into special wiring,
   puts a pin of the block on each landing, puts back the base's routing
   obstructions over the keep-out and the corridor (its final DEF leaves
   them out), and routes the branches and new nets on M2 to M4.
3. ``flow/m1_stage.py splice`` merges each branch into its net in the
   base's DEF, leaves every other net's text as it was, and checks that
   every new wire is on M1 to M4 and V1 to V3 and that every touched and new
   net is one connected piece.
4. ``flow/m1_check.tcl`` runs the router's design-rule check over the whole
   changed die, which must read 0, keeps dont_touch on every unused spare
   gate and tie and on no used spare, and writes the database and the
   netlist.

The change's final database gets the base's routing obstructions back, and
``make signoff`` checks the delivered layout and netlists as it checks the
base's: the keep-out and corridor wiring on the change's DEF (``make
m1-check-keepout``), the floorplan, chains, thresholds and routing layers on
its final database, with the used spare flops on the chains (``make
m1-check-floorplan-final``), the four-state reset check on the patched RTL
and on the change's synthesized and final netlists (``make
m1-reset-xcheck``), and the stall bench on both netlists (``make
m1-stall-netlist``). The abstract step stops on any wire or via below M5 in
the keep-out. ``make m1-check-keepout-bad`` shows the wiring check and the
abstract step failing on a copy of the change's database with an M3 wire
planted in the keep-out, and the floorplan check failing on the database
that the stage writes, before the obstructions are added back.

Quantization
============

The model in ``model/`` implements the rules of this section bit for bit and
generates the tables from them.

Formats are written Qm.n, with m integer and n fraction bits, plus a sign bit
when the format is signed. Q4.11 is therefore 16 bits wide. Note that the
thesis (section 1.3) counts every bit left of the point in m, the sign bit
included, so its signed Q1.15 is Q0.15 here. Unsigned formats are written the
same way in both, and the unsigned Q1.15 of the EXP table has one integer bit.
Weights and the embedding are plain INT8, and the per-matrix scales place each
result in its format.

Notation
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Function
     - Definition
   * - ``rnd(v, s)``
     - For s >= 1, sign(v) * ((\|v\| + 2^(s-1)) >> s). For s = 0, v.
   * - ``satN(v)``
     - v limited to the signed N-bit range
   * - ``round_away(x)``
     - Nearest integer to a real x, with ties away from zero (used by the
       table generator)

Section 1.4 of the thesis compares truncation, rounding by adding half a step
and truncating, and convergent rounding, and shows that truncation adds a bias
of half a step while rounding has zero mean error. Adding half a step in two's
complement sends all ties upwards. ``rnd`` rounds the magnitude instead, so
ties go away from zero and the rounding is symmetric about zero, with an
error within half a step. The tables use the same rule, and the model and the
RTL agree on ties. Each narrowing saturates rather than wraps, because
an overflow error is far larger than a quantization error (section 1.3).

Formats and ranges
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 16 10 46

   * - Quantity
     - Format
     - Bits
     - Integer range
   * - Weight, embedding e
     - INT8
     - 8
     - -128 to 127
   * - Product w*x
     - integer
     - 16
     - magnitude at most 2^14
   * - Accumulator
     - integer
     - 32
     - magnitude at most 2^21 in use
   * - Requantization product acc*S
     - integer
     - 48
     - magnitude below 2^47
   * - Gate pre-activation qi, qf, qo
     - Q3.4
     - 8
     - -128 to 127 (-8 to 7.94)
   * - Gate pre-activation qg
     - Q2.5
     - 8
     - -128 to 127 (-4 to 3.97)
   * - i, f, o
     - unsigned Q0.8
     - 8
     - 0 to 255
   * - g, t, z
     - Q0.7
     - 8
     - -127 to 127
   * - Cell state c
     - Q4.11
     - 16
     - -32,768 to 32,767 (-16 to 16)
   * - Cell sum before rounding
     - Q5.19
     - 25
     - magnitude at most 8,874,000
   * - h
     - Q0.7
     - 8
     - -127 to 127
   * - enc, pred
     - Q2.5
     - 8
     - -128 to 127
   * - Logit l
     - Q5.10
     - 16
     - -32,768 to 32,767 (-32 to 32)
   * - Blank penalty P
     - unsigned Q6.10
     - 16
     - 0 to 65,535 (0 to 63.999)
   * - l[0] - P, exact
     - Q7.10
     - 18
     - -98,303 to 32,767
   * - Penalized blank logit
     - Q5.10
     - 16
     - -32,768 to 32,767
   * - Stage-1 compare sum
     - integer
     - 18
     - -65,536 to 131,069
   * - EXP output
     - unsigned Q1.15
     - 16
     - 0 to 32,768
   * - Exp sum
     - unsigned Q8.15
     - 23
     - 32,768 to 4,194,304
   * - LOG output
     - unsigned Q0.10
     - 10
     - 0 to 708
   * - Log-probability
     - Q5.10
     - 16
     - -4,970 to 0

Accumulation
------------

A pass restarts the accumulator on its first row (acc = w*x) and then adds
acc = sat32(acc + w*x). The largest product magnitude is 128 * 128 = 2^14,
and a pass has at most 128 rows, so \|acc\| <= 2^21. The largest sum, 2^21,
needs all weights and operands at -128, and the smallest is -128 * 127 * 128
= -2,080,768. 23 bits hold any sum, which leaves 9 guard bits in the 32-bit
accumulator. Section 5.2.2 of the thesis relies on such extension bits to
absorb sums of partial results. Here the bound is exact and the guard bits are
not reached. The saturation is unreachable. Its branches are kept because
the requirements ask for saturating accumulators, and coverage excludes them
for this reason.

Requantization
--------------

Each matrix m has a 16-bit unsigned scale S_m and a 5-bit shift H_m (0 to 31),
for the gates i, f, g, o, the projection and the vocabulary.

.. code-block:: text

   y = satB(rnd(acc * S_m, H_m))    B = 8, or 16 for logits

The product of the 32-bit signed accumulator and the 16-bit unsigned scale is
a 48-bit signed value. The gain S_m / 2^H_m brings each result into its
format, in the way that section 5.1.1 of the thesis scales coefficients into
range and makes up for the gain at the output. The scales are chosen with the
weights such that gate pre-activations land in the table input formats, pred
in the encoder's Q2.5 and logits in Q5.10.

Tables
------

Each table takes an 8-bit index. SIGMOID and TANH take it signed, EXP and LOG
unsigned.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Table
     - Value
     - Input
     - Output
   * - SIGMOID[i]
     - min(255, round_away(256 * sigmoid(i / 16)))
     - Q3.4
     - unsigned Q0.8
   * - TANH[i]
     - clamp(round_away(128 * tanh(i / 32)), -127, 127)
     - Q2.5
     - Q0.7
   * - EXP[d]
     - round_away(32768 * exp(-d / 16))
     - step 1/16
     - unsigned Q1.15
   * - LOG[f]
     - round_away(1024 * ln(1 + f / 256))
     - 8-bit mantissa
     - unsigned Q0.10

Both input formats give the same resolution at the steepest point of their
curve. Sigmoid has a slope of 1/4 and tanh of 1 there, and one input step moves
the output by at most 4 output steps in both tables. With an 8-bit index the
ranges are then +-8 for sigmoid and +-4 for tanh, and beyond them the outputs
are already at their limits. SIGMOID reads 0 up to i = -100 (-6.25) and 255
from i = 83 (5.19), and TANH reads 127 from i = 83 (2.59). The sigmoid output
is capped at 255 because 1.0 does not fit unsigned Q0.8, and tanh is clamped
to +-127 so that it stays odd.

EXP covers arguments from 0 to 15.94 in steps of 1/16 and is 0 from d = 178
(11.1) upwards. Clipping the index at 255 loses nothing. EXP[0] = 32768
represents 1.0, which needs the 16th bit. LOG covers the mantissa range 1 to
2 in 256 steps.

Gates, cell and hidden state
----------------------------

The requantized gate pre-activations qi, qf, qg, qo (INT8) give
i = SIGMOID[qi], f = SIGMOID[qf], g = TANH[qg] and o = SIGMOID[qo].

.. code-block:: text

   c' = sat16(rnd(f*c + ((i*g) << 4), 8))
   t  = TANH[sat8(rnd(c', 6))]
   h' = sat8(rnd(o*t, 8))

f*c is Q4.19 and i*g is Q0.15. The shift by 4 aligns both at 19 fraction
bits, and rounding by 8 returns to Q4.11. \|f*c\| <= 255 * 32,768 =
8,355,840 and \|(i*g) << 4\| <= 255 * 127 * 16 = 518,160, and the sum needs
25 bits. The sum can exceed the Q4.11 range because \|f*c\| / 256 + \|i*g\| /
16 reaches 34,664, above 32,767. This happens when c is near its limit, f is
near 1 and i*g has the sign of c, and the cell state then saturates.

Rounding c' by 6 gives Q4.5, and saturating to 8 bits gives the tanh input
format Q2.5. Any \|c'\| above 4 reads the end of the table, where tanh is
already 127. o*t is Q0.15 with magnitude at most 255 * 127 = 32,385. h'
therefore lies in -127 to 127, and its saturation does not act.

Projection, joint and logits
----------------------------

.. code-block:: text

   pred[j] = requant8(sum over n of Wp[j][n] * h'[n], S_p, H_p)    j = 0 to 127
   z[n]    = TANH[sat8(enc[n] + pred[n])]                          n = 0 to 127
   l[j]    = requant16(sum over n of Wv[j][n] * z[n], S_v, H_v)

enc and pred are both Q2.5, so their 9-bit sum indexes the tanh table directly
after saturation. The decision k is the argmax of l after the blank penalty,
ties going to the lower index, and k = 0 is blank.

Penalized blank logit
---------------------

.. code-block:: text

   l[0] = max(-32768, l[0] - P)              P = 0 to 65,535

P is unsigned Q6.10 (UQ6.10) and l[0] is Q5.10. Both have 10 fraction bits,
so the difference needs no alignment and no rounding, and only its range is
at stake. The exact difference lies in -98,303 to 32,767 (-96.0 to 32.0) and
needs 18 bits (Q7.10), two more than a logit. Section 1.3 of the thesis shows
that an overflow error is far larger than a quantization error, and a
difference wrapped to 16 bits would turn a heavily penalized blank into a
large positive logit that wins. The difference is therefore saturated at the
bottom of the Q5.10 range, as the limiter of a DSP's arithmetic unit
saturates a wide accumulator value when it is stored in a 16-bit word
(section 3.2.3). Because P is never negative, the upper limit is never
reached. The logit store, the argmax and the log-softmax keep their 16-bit
Q5.10 inputs.

The stage-1 compare works in the wide format instead and needs no
saturation. v + P - l[0] - 1, with v = l[1], lies in -65,536 to
131,069, which needs 18 bits, so the carry-save row and its carry chain
have two guard bits above the 16-bit formats. Like the extension bits of a
DSP's accumulator (sections 3.2.3 and 5.2.2), they hold every sum, and the
sign of the 18-bit result is exact.

Log-softmax
-----------

The log-probability of an emitted symbol k is computed as follows. It is not
computed for blank.

.. code-block:: text

   m      = l[k]                             l[0] penalized
   d_j    = m - l[j]                         0 to 65,535
   idx_j  = min(255, (d_j + 32) >> 6)
   sum    = sum over j of EXP[idx_j]        23 bits
   p      = floor(log2(sum))                 15 to 22
   f      = (sum >> (p - 8)) & 255
   ln_sum = (p - 15) * 710 + LOG[f]
   logp   = -ln_sum

Every l[j], the penalized blank included, is a 16-bit Q5.10 value from
-32,768 to 32,767, and m is the largest of them, because k won the argmax
over the penalized logits. d_j therefore lies in 0 to 65,535 and fits 16
unsigned bits (the unsigned 16-bit integer format of section 1.3). Without
the floor, d_0 could reach 32,767 + 98,303 = 131,070, which needs 17 bits.
Compared with an exact subtraction, the floor changes a decision only when
no symbol's logit is above -32,768, and blank then wins the tie. It changes
a log-probability only when m is below -21,408 (-20.9). For any larger m
the floored d_0 = m + 32,768 is at least 11,360, its index is at least 178,
where EXP reads 0, and the blank adds nothing to the sum, floored or not.

d_j is a Q5.10 difference, and (d_j + 32) >> 6 rounds it to the EXP step of
1/16 (64 LSB). The winner contributes EXP[0] = 32,768, hence sum >= 2^15, and
128 terms of at most 2^15 give sum <= 2^22, which needs 23 bits. The log is
normalized by the position p of the leading one. The exponent contributes
(p - 15) ln 2, with ln 2 = 710 in Q5.10, and the 8 bits below the leading one
index LOG. The truncated mantissa costs under 4 LSB and the rounded ln 2 about
1.5 LSB at p = 22. ln_sum lies between 0 and 4,970 (sum = 2^22), and logp lies
in -4,970 to 0.

References
==========

- Habilitation thesis on the optimization of digital signal processing
  algorithms for the architecture of signal processors (in Czech). Section 1.3,
  Přehled používaných formátů čísel (number formats). Section 1.4, Kvantování
  v případě pevné řádové čárky (quantization in fixed point). Section 3.2.3,
  Aritmeticko logická jednotka (arithmetic logic unit). Chapter 5, Vliv
  omezené délky slova na číslicové zpracování (effects of finite word length),
  with sections 5.1.1 and 5.2.2.
- *Ascoli-RNNT interface*.
- *Ascoli-RNNT integration notes*.
- *Ascoli-RNNT design review*.
