=======================
Ascoli-RNNT interface
=======================

Ascoli-RNNT takes encoder frames from the NPU on a 256-bit stream and sends
decoded symbols to the chip's DMA on a 32-bit stream, both on the core clock
``clk``. Software configures the engine and loads its weights through an
AHB-Lite slave on the fabric clock ``hclk``. Every output leaves from a flop
(``scan_out`` aside), and every input enters a flop after at most a few
gates. The engine itself is described in *Ascoli-RNNT specification*.

The block holds the blank penalty register BLANK_PENALTY at 0x1000C, which
release 1.2 added to release 1.1. With BLANK_PENALTY at 0 the engine decides
as release 1.1 does. The block comes in two speed grades of the core clock,
1.1 GHz and 1.25 GHz, with the same ports, pins and budgets (see Speed
grades).

Ports
=====

The budget of a port is the input or output delay taken by the logic outside
the block. It is counted from the mean arrival of the port's clock at the
block's registers on that port, and the block has the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 9 11 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 909 ps (1.1 GHz) or 800 ps (1.25 GHz) by grade, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - none
     - bounded
     - Core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 2.5 ns (400 MHz), 10 ns in shift mode
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1,250 ps
     - Fabric reset, active low, released on an ``hclk`` edge
   * - ``enc_valid``
     - in
     - 1
     - ``clk``
     - 365 ps
     - Encoder beat valid
   * - ``enc_ready``
     - out
     - 1
     - ``clk``
     - 365 ps
     - Block can take a beat
   * - ``enc_data``
     - in
     - 256
     - ``clk``
     - 365 ps
     - 32 INT8 elements of a frame
   * - ``enc_first``
     - in
     - 1
     - ``clk``
     - 365 ps
     - Beat 0 of an utterance's first frame
   * - ``enc_last``
     - in
     - 1
     - ``clk``
     - 365 ps
     - Beat 3 of an utterance's last frame
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - Symbol word valid
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - DMA can take a word
   * - ``sym_data``
     - out
     - 32
     - ``clk``
     - 500 ps
     - Symbol word
   * - ``sym_last``
     - out
     - 1
     - ``clk``
     - 500 ps
     - End-of-utterance word
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 1,250 ps
     - Slave select
   * - ``ahb_haddr``
     - in
     - 17
     - ``hclk``
     - 1,250 ps
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1,250 ps
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1,250 ps
     - Write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1,250 ps
     - Transfer size, word (2) only
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - 1,250 ps
     - Ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - 1,250 ps
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1,250 ps
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 1,250 ps
     - Previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1,250 ps
     - Transfer done, low for wait states
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1,250 ps
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1,250 ps
     - ERROR when 1
   * - ``scan_en``
     - in
     - 1
     - none
     - constant
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - none
     - constant
     - Test mode, 0 in functional mode, holds the core reset register clear
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``hclk``
     - 40%
     - Chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``hclk``
     - 40%
     - Chain outputs, tied to 0 in the RTL and connected in layout

The budgets in the table are those of functional mode, and the scan ports
get 40% of their chain's clock period. ``scan_en`` and ``test_mode`` are
held constant in each mode and have no budget. In shift mode every port with
a budget gets 4 ns, 40% of the 10 ns period, and the bound on ``rst_n`` is one
10 ns period.

``rst_n`` is an asynchronous input. Its delay from the port to the reset
synchronizer is bounded to one ``clk`` period, and it must be low for at least
3 ``clk`` edges. ``ahb_hburst`` and ``ahb_hprot`` are not read, because an
AHB-Lite slave may ignore burst and protection. Bit 0 of ``ahb_htrans`` is not
read either, because bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY.

Speed grades
============

The block is built once and signed off at two grades of the core clock. A
parent reads the Liberty views and plain constraints of the grade that it
runs the block at; the abstract is the same for both.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Grade
     - ``clk`` period
     - Setup uncertainty
     - Budgets
   * - 1100
     - 909 ps
     - 27.3 ps
     - 365 ps encoder stream, 500 ps symbol stream, 1,250 ps AHB-Lite
   * - 1250
     - 800 ps
     - 24 ps
     - the same: 365, 500 and 1,250 ps

The port budgets keep their 1.1 GHz delays at 1.25 GHz, because the NPU's
output and the route across the die to the DMA do not get faster with the
block's clock. At 1.25 GHz the block therefore has 800 - 365 - 24 = 411 ps
for the encoder stream and 800 - 500 - 24 = 276 ps for the symbol stream
inside its edge, against 517.7 and 381.7 ps at 1.1 GHz. The fabric clock,
the hold uncertainty of 8 ps and scan shift are the same in both grades.

Encoder stream
==============

A beat is transferred at a rising ``clk`` edge at which ``enc_valid`` and
``enc_ready`` are both 1. A frame is four beats, beat 0 first. The block takes
only the beats at such edges, so ``enc_valid`` may fall again before its beat
is taken.

.. list-table:: Frame layout
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - ``enc_data``
   * - b = 0 to 3
     - Elements 32b to 32b+31, element 32b+k in bits 8k+7:8k
   * - Element
     - INT8 in Q2.5, the format of the projected encoder output

``enc_first`` is set on beat 0 of an utterance's first frame and ``enc_last``
on beat 3 of its last frame. A one-frame utterance carries both. The block
reads ``enc_first`` on every beat and ``enc_last`` on beat 3 only.

The block holds up to 16 frames in its frame buffer and two beats in the
input skid. ``enc_ready`` falls when the skid is full. This happens when all
16 frame slots hold frames that the engine has not yet loaded, and for a few
cycles while the engine loads a frame, because engine reads take priority over
writes. Frames are accepted while the engine is disabled and are decoded
after the next START, the first of them opening an utterance.

A beat with ``enc_first`` always becomes beat 0 of the frame slot being
written. A partial frame in that slot is overwritten. A frame marked first
while an utterance is still being decoded cuts that utterance, as described in
*Ascoli-RNNT specification*, section Decoding.

Symbol stream
=============

A word is transferred at a rising ``clk`` edge at which ``sym_valid`` and
``sym_ready`` are both 1. Once ``sym_valid`` is 1, it stays 1 and
``sym_data`` and ``sym_last`` stay unchanged until the word is taken, unless a
core reset takes effect first.

.. list-table:: Symbol word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:23
     - Frame index within the utterance, modulo 512, starting at 0
   * - 22:16
     - Symbol, 1 to 127
   * - 15:0
     - Log-probability of the symbol, signed Q5.10, -4,970 to 0

After the last frame of an utterance the block sends one end-of-utterance word
with ``sym_last`` = 1, the last frame's index, symbol 0 and log-probability 0.
Words leave in decision order, and the end-of-utterance word follows the last
symbol word of its utterance. A cut utterance has no end-of-utterance word.

The block buffers four words. When ``sym_ready`` stays low, the engine stalls
inside an utterance and resumes when words are taken, with no word lost or
repeated.

AHB-Lite slave
==============

The slave follows AHB-Lite. A transfer starts at an ``hclk`` edge at which
``ahb_hsel`` and ``ahb_hready`` are 1 and ``ahb_htrans`` is NONSEQ or SEQ.
IDLE and BUSY transfers get OKAY with no wait state and no effect. Only word
transfers (``ahb_hsize`` = 2) to word-aligned addresses are accepted. Every
transfer takes at least one wait state (``ahb_hreadyout`` is low in the first
cycle of its data phase). A CTRL write, a word 7 write and a read miss take
more while they wait for the core. ERROR takes two cycles, the first with
``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, the second with both 1. These two
cycles follow at least one wait state with ``ahb_hresp`` = 0, so the data
phase of a transfer that is refused without waiting for the core takes three
cycles.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 18 10 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x00000 to 0x0FFFF
     - weight window
     - RW
     - Weight rows, see Weight window
   * - 0x10000
     - CTRL
     - RW
     - Engine enable
   * - 0x10004
     - STATUS
     - RO
     - Core state
   * - 0x10008
     - LIMIT
     - RW
     - Symbols-per-frame limit
   * - 0x1000C
     - BLANK_PENALTY
     - RW
     - Penalty on the blank's logit
   * - 0x10010
     - SCALE_I
     - RW
     - Scale and shift of gate i
   * - 0x10014
     - SCALE_F
     - RW
     - Scale and shift of gate f
   * - 0x10018
     - SCALE_G
     - RW
     - Scale and shift of gate g
   * - 0x1001C
     - SCALE_O
     - RW
     - Scale and shift of gate o
   * - 0x10020
     - SCALE_P
     - RW
     - Scale and shift of the projection
   * - 0x10024
     - SCALE_V
     - RW
     - Scale and shift of the vocabulary
   * - 0x10028
     - REVISION
     - RO
     - Base layers and metal change
   * - 0x10030
     - PERF_SYMBOL
     - RO
     - Longest symbol interval
   * - 0x10034
     - PERF_BLANK
     - RO
     - Longest blank-frame interval
   * - 0x10038
     - COUNT_SYMBOLS
     - RO
     - Symbols emitted
   * - 0x1003C
     - COUNT_FRAMES
     - RO
     - Frames decoded

Every other address is unmapped (0x1002C and 0x10040 to 0x1FFFF). REVISION
and STATUS[3] come with release 2.1's metal change 1, and 0x10028 is unmapped
in earlier releases.

Registers
---------

Unused bits read 0 and are ignored on writes. LIMIT, BLANK_PENALTY and
SCALE_I to SCALE_V are the configuration registers. The engine works with a
copy of them taken at START.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Register
     - Bits
     - Reset
     - Meaning
   * - CTRL
     - [0] ENABLE
     - 0
     - Last value written with OKAY. Writing 1 starts or keeps the engine
       enabled, writing 0 stops it (see Engine control).
   * - STATUS
     - [0] ENABLED
     - 0
     - Engine enabled, as the core sees it
   * -
     - [1] BUSY
     - 0
     - Engine not idle (computing the start state, decoding, waiting for a
       frame or an utterance, or stalled)
   * -
     - [2] CORE_RESET
     - live
     - Core in reset, as the fabric sees it
   * -
     - [3] OUTPUT_STALLED
     - 0
     - The engine has stalled because the output FIFO was almost full since
       the last START or core reset
   * - LIMIT
     - [3:0]
     - 4
     - Symbols-per-frame limit, 1 to 15, and 0 acts as 1
   * - BLANK_PENALTY
     - [15:0]
     - 0
     - Blank penalty P, unsigned Q6.10 (0 to 63.999), subtracted from the
       blank's logit before each decision (see *Ascoli-RNNT specification*,
       section Blank penalty)
   * - SCALE_I to SCALE_V
     - [15:0]
     - 1
     - Scale S, unsigned
   * -
     - [20:16]
     - 0
     - Shift H, 0 to 31
   * - PERF_SYMBOL
     - [15:0]
     - 0
     - Longest interval from an emitted symbol's decision to the next
       decision in the same utterance
   * - PERF_BLANK
     - [15:0]
     - 0
     - Longest interval from the request of a frame's read to its first
       decision, over the frames whose first decision is blank
   * - COUNT_SYMBOLS
     - [15:0]
     - 0
     - Symbols emitted since START, wrapping
   * - COUNT_FRAMES
     - [15:0]
     - 0
     - Frames decoded since START, wrapping
   * - REVISION
     - [15:8] BASE
     - 0x21
     - Base layers, 0x21 for release 2.1
   * -
     - [7:0] METAL
     - 1
     - Metal-only change on that base, one more with each later change

The engine is idle exactly when it is disabled, so BUSY and ENABLED read
alike. Both are set from START until the engine stops.

OUTPUT_STALLED is set in every engine cycle in which the engine stalls while
the output FIFO holds three or more words, which happens when ``sym_ready``
stays low. A stall that waits for a frame does not set it. The
end-of-utterance word is pushed once the engine has left its utterance. When
it is the FIFO's third word, OUTPUT_STALLED is therefore set only if the next
utterance starts before a word is taken. The bit stays set until the next
START or core reset, so you can read it after an utterance to tell a slow
symbol consumer from a slow encoder. REVISION reads 0x00002101 and never
changes, not even in a core reset.

PERF_SYMBOL, PERF_BLANK, COUNT_SYMBOLS and COUNT_FRAMES count engine cycles
and events only. Cycles spent waiting for a frame or an utterance, and stall
cycles, are not counted. All four clear at START.

The read of a complete frame is requested in the cycle of the previous
decision and issued to the frame buffer in the next cycle. After a frame that
reached LIMIT, it is requested one row before the last projection row of that
symbol's predictor step, so that the vocabulary passes follow with no gap. A
frame that is not yet complete is requested as soon as it is, and the first
frame of an utterance is requested at the utterance start. *Ascoli-RNNT
specification*, section Cycle budget, gives the intervals that result.
COUNT_FRAMES counts a frame at its last decision, which is a blank or the
symbol that reaches LIMIT.

STATUS and these four registers are snapshots that the core sends every 7 to
12 ``hclk`` cycles, and they lag the core by at most 16 ``hclk`` cycles (see
Reset windows for how this was measured). The lag counts ``hclk`` cycles
while ``hclk`` runs, so the first read after ``hclk`` resumes can return the
snapshot taken before it stopped. REVISION is decoded with STATUS, so
a read of it waits for a fresh snapshot wherever a STATUS read does, after a
CTRL write and after either reset.

Weight window
-------------

.. list-table:: Weight window address
   :header-rows: 1
   :widths: 22 78

   * - ``ahb_haddr`` bits
     - Meaning
   * - 15:13
     - Macro m, 0 to 7
   * - 12:5
     - Row, 0 to 255
   * - 4:2
     - Word w, bits 32w+31:32w of the row (bytes 4w to 4w+3)

The matrix layout in each macro is given in *Ascoli-RNNT specification*,
section Memories and matrix layout.

A write of words 0 to 6 is stored in a 256-bit staging buffer and completes
without a request to the core. The write of word 7 commits the staged words
and word 7 together to the macro and row of its own address, so the addresses
of the staged words select nothing. This write is not posted.
``ahb_hreadyout`` stays low until the core has written the row (OKAY) or has
refused it (ERROR). A row answered with OKAY is in the macro. The staged words
keep their values after a commit and through either reset, but you must write
all eight words of each row.

A read of word w returns it from a 256-bit read buffer when the buffer holds
that macro and row. Otherwise ``ahb_hreadyout`` stays low while the core reads
the row into the buffer. Any row write and any core reset invalidate the read
buffer.

Weight accesses are served only while the engine is idle, with STATUS reading
ENABLED = 0, BUSY = 0 and CORE_RESET = 0. To load weights you write CTRL = 0,
wait until STATUS reads ENABLED = 0 and BUSY = 0, write the rows, write the
configuration registers, and write CTRL = 1.

Engine control
--------------

Writing ENABLE = 1 while the engine is idle starts it (START). The core copies
the values of the configuration registers written before the CTRL write,
clears the performance registers, computes the start state and then waits
for an utterance. Writing ENABLE = 1 while the engine is enabled cancels a
pending stop and has no other effect. If a stop is pending and the engine has already
gone idle, the write starts it again with a full START.

Writing ENABLE = 0 stops the engine at the next utterance boundary, after the
end-of-utterance word or at a cut. When the engine is waiting for an
utterance, it stops at once, and when it is computing the start state, it
stops as soon as that is done. Frames in the buffer stay there and are
decoded after the next START. Words in the output FIFO leave normally.

The CTRL write is not posted. It completes when the core has taken the
command, which is when START has been issued and the engine reads as enabled,
or when the stop has been set. CTRL then reads the value written. The next
access that needs the core waits for a fresh snapshot (see Reset windows for
its bound), so a STATUS read after the write shows the command's effect.
After ENABLE = 1, STATUS reads ENABLED = 1. After ENABLE = 0, ENABLED clears
only when the engine reaches the utterance boundary, and you poll STATUS for
it.

The engine does not stop while it waits inside an utterance for a frame that
does not come. In that case only a core reset ends the wait.

Error responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Outcome
   * - ``ahb_hsize`` other than word, or an address that is not word-aligned
     - ERROR, no effect
   * - Unmapped address
     - ERROR, no effect
   * - Write to STATUS, PERF_SYMBOL, PERF_BLANK, COUNT_SYMBOLS,
       COUNT_FRAMES or REVISION
     - ERROR, no effect
   * - Weight window write or read while STATUS shows ENABLED, BUSY or
       CORE_RESET
     - ERROR, no effect
   * - Configuration register write while STATUS shows ENABLED, BUSY or
       CORE_RESET
     - ERROR, no effect
   * - CTRL write while STATUS shows CORE_RESET
     - ERROR, no effect
   * - Word 7 write or read miss that the core refuses because the engine is
       not idle
     - ERROR, row not written, staged words kept
   * - Word 7 write, read miss or CTRL write that meets a core reset before
       the core answers
     - ERROR, see Resets

Resets
======

The core reset ``rst_n`` and the fabric reset ``hresetn`` can be asserted
independently. Either one alone leaves the other domain running.

.. list-table:: Outputs in and after reset
   :header-rows: 1
   :widths: 18 41 41

   * - Output
     - Core reset
     - Fabric reset
   * - ``enc_ready``
     - 0 while the core reset register is set
     - Unaffected
   * - ``sym_valid``
     - 0 while the core reset register is set, and 0 after it until a word
       is pushed
     - Unaffected
   * - ``sym_data``, ``sym_last``
     - No meaning while ``sym_valid`` is 0
     - Unaffected
   * - ``ahb_hreadyout``
     - Unaffected, except that a transfer waiting on the core ends in ERROR
     - 1
   * - ``ahb_hresp``
     - Unaffected, except as above
     - 0 (OKAY)
   * - ``ahb_hrdata``
     - Unaffected
     - 0
   * - ``scan_out``
     - 0
     - 0

Core reset
----------

``rst_n`` passes through a two-flop synchronizer into the core's reset
register, which is set at the third or fourth ``clk`` edge after ``rst_n``
falls. ``enc_ready`` and ``sym_valid`` go low at that same edge, and the core
state is cleared at the next one, at which no handshake completes. Beats taken
up to that point are discarded with the frame buffer, and words taken by the
DMA are delivered. After ``rst_n`` rises, the reset register clears at the
third or fourth ``clk`` edge. ``enc_ready`` can rise at that edge, and a beat
can be taken at the next one.

The core raises a reset notice towards the fabric while it is in reset, and
keeps it raised after the release until the fabric has acknowledged it.
STATUS.CORE_RESET reads 1 while the fabric sees this notice. A core reset
alone does the following at the ports.

- The engine is disabled, with its configuration copy cleared, and stays
  disabled until you write ENABLE = 1 again. CTRL keeps its value.
- The frame buffer and the output FIFO are emptied.
- After the reset, beats are accepted and dropped until a beat with
  ``enc_first`` arrives. That beat starts a frame.
- While STATUS.CORE_RESET reads 1, weight accesses, CTRL writes and
  configuration register writes get ERROR. STATUS reads OKAY with only
  CORE_RESET set, and the performance registers read 0. A word 7 write, read
  miss or CTRL write that is waiting on the core ends in ERROR, and the read
  buffer is invalidated.
- When CORE_RESET clears, every access that needs the core waits, with
  ``ahb_hreadyout`` low and no ERROR, until a snapshot taken after the reset
  has arrived. Only the reads of CTRL and the configuration registers and
  the transfers refused for their size, address or a read-only register do
  not need the core.
- A word 7 write that ended in ERROR because of the reset may or may not
  have been written, but never in part and never twice. Write the row
  again.
- The fabric registers and the staged words keep their values.

At power-up both resets apply. You must poll STATUS until CORE_RESET reads 0
before the first weight access or CTRL write.

Fabric reset
------------

``hresetn`` must be low for at least one rising ``hclk`` edge and is released
on an ``hclk`` edge. A transfer can start at the first ``hclk`` edge after
``hresetn`` rises. The fabric raises a reset notice towards the core, and the
core acknowledges it only when it is not serving a request. The fabric sends
no request until then.

A fabric reset alone does the following at the ports.

- CTRL and the configuration registers return to their reset values. The
  core keeps decoding with its own enable and configuration copy, so CTRL
  can read 0 while STATUS.ENABLED reads 1.
- The read buffer is invalidated. The staged words keep their values.
- Reads of CTRL and the configuration registers are served with their one
  wait state. Every other access that needs the core waits, with no ERROR,
  until the core has acknowledged the notice and two fresh snapshots have
  arrived.
- A request that the reset cuts is carried out whole or not at all. A row
  write lands once or not at all, and ENABLE = 1 either starts the engine
  with all of the configuration it carried or does not start it. The AHB
  transfer itself ends with the reset, so you read STATUS or the row back to
  find out which. A cut ENABLE = 0 may or may not have set the stop, and
  STATUS shows which only at the utterance boundary, so you write ENABLE = 0
  again.

Configuration across resets
---------------------------

Each reset clears the configuration on its own side only. The table gives
this for the blank penalty, and LIMIT and SCALE_* follow the same rules with
their own reset values.

.. list-table:: Blank penalty in and after reset
   :header-rows: 1
   :widths: 24 38 38

   * - Reset
     - BLANK_PENALTY (fabric)
     - P in the core's configuration copy
   * - Core reset alone
     - Kept
     - Cleared to 0, with the engine disabled
   * - Fabric reset alone
     - Returns to 0
     - Kept, and decoding goes on with it
   * - Both, as at power-up
     - 0
     - 0

The copy is taken only at START. After a core reset alone, the next START
copies the kept register again, so you need not write it. After a fabric
reset alone, the running engine keeps its P until it stops, and the next
START copies 0 unless you write BLANK_PENALTY first.

Reset windows
-------------

.. list-table:: Reset windows in ``hclk`` cycles
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Window
   * - ``rst_n`` falls
     - ERROR for the accesses listed under Core reset starts within 6
   * - ``rst_n`` rises
     - That ERROR ends within 11, and accesses that need the core are
       served normally within 17
   * - ``hresetn`` rises
     - Accesses that need the core are served within 30
   * - CTRL write ends
     - Accesses that need the core are served within 30

Each window counts ``hclk`` edges from the edge of the reset pin, or from the
edge that ends the CTRL write. The windows of 6 and 11 cycles end at the edge
that samples the access's address phase, and those of 17 and 30 cycles at the
edge that ends the transfer. When the two resets overlap, the windows of the
core reset count from the later of the two releases.

These windows and the status lag given under Registers were measured in a
simulation of the host interface alone, at 909 ps and 2.5 ns, with a random
delay of up to one cycle in each synchronizer. The figures hold at both
grades, 909 and 800 ps, with ``hclk`` at 2.5 ns, because the core's part of
each window is a fixed number of ``clk`` edges, which take less time at
800 ps. They are not bounds derived for other clock periods.

Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Engine read and encoder write on the frame buffer in one cycle
     - The engine read goes first. The beat waits in the skid, and
       ``enc_ready`` may drop for a few cycles. No beat is lost.
   * - Replayed frame-buffer read in a stall's last cycle and an encoder
       write
     - The write is held off for that cycle.
   * - Encoder write into a slot whose frame is being read
     - Cannot happen. A slot is released only after its fourth beat has
       been captured, so a replayed read always returns the frame it was
       issued for.
   * - AHB weight access and the engine on the weight macros
     - The access is served only while the engine is idle, and a stall
       counts as busy. Otherwise it gets ERROR. A host access and an
       engine read, or a replayed read, never meet on a macro.
   * - ENABLE = 0 and a running utterance
     - The engine stops at the next utterance boundary. While it waits for
       an utterance to start, it stops at once.
   * - ENABLE = 1 written while a stop is pending
     - The engine ends enabled. If it has not reached the utterance
       boundary, the stop is cancelled. If it has already gone idle, the
       write starts it again with a full START.
   * - Configuration register write just after an ENABLE = 1 write
     - START uses the values written before the CTRL write. The later write
       waits for a fresh snapshot, which shows the engine enabled, and gets
       ERROR. It never reaches the running engine.
   * - CTRL write and a STATUS read after it
     - The read waits for a snapshot taken after the command. It shows
       ENABLED = 1 after ENABLE = 1. After ENABLE = 0 the stop waits for the
       utterance boundary, and you poll STATUS until ENABLED reads 0.
   * - Two writes of the same row back to back
     - The word 7 writes are not posted. The rows are written in order
       and the second one stays.
   * - Row write and a read of the same row
     - The write invalidates the read buffer, and the read returns the new
       row.
   * - Core reset and a word 7 write or read miss in flight
     - The transfer ends in ERROR and the read buffer is invalidated. The
       row is written once or not at all, never in part.
   * - Core reset and a CTRL write in flight
     - The transfer ends in ERROR and CTRL keeps its value. The engine is
       disabled by the reset in any case.
   * - Core reset and a stream handshake
     - No handshake completes at or after the edge where the reset takes
       effect. Beats taken earlier are discarded with the frame buffer, and
       words taken earlier are delivered.
   * - Fabric reset and a request in flight
     - The AHB transfer ends with the reset. The request is carried out
       whole or not at all, as described under Resets.
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - A read of CTRL or a configuration register completes after its one
       wait state. Other accesses that need the core wait, with no ERROR, as
       given under Reset windows.
   * - Access in the first ``hclk`` cycles after ``rst_n`` rises
     - A weight access, a CTRL write or a configuration register write gets
       ERROR while CORE_RESET reads 1. After that, accesses that need the
       core wait for a fresh snapshot.
   * - Frame marked first while an utterance is being decoded
     - The running utterance is cut with no end-of-utterance word, and the
       new one starts from the start state with frame index 0.
   * - Push of a symbol word and a full output FIFO
     - Cannot happen. The engine stalls when the FIFO holds 3 words.
   * - Arrival of beats and readiness of the DMA against decoding
     - The order is free. The words and their order depend only on the
       frames, the weights and the configuration, not on when beats arrive
       or when ``sym_ready`` is high.
