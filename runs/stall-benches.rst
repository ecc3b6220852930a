Stall benches at the stream ports (run stall-benches)
=====================================================

Run stall-release showed that no stimulus at the ports of the frozen RTL
starts a stall in the cycle of a slot release or a word push, because every
stall starts at a fixed distance from an engine event. The stall
qualification of those pulses (finding D14 of *Ascoli-RNNT design review*)
was therefore never exercised. Release 2.0 may add pipeline stages that move
these distances. The stall bench ``tests/benches/stall_tb.sv`` (top
``stall_tb``) sweeps the causes of a stall at the ports across the cycles
around each pulse, so that a design that lets a stall start on a pulse is
run there, and it checks what the ports show. The sign-off configuration
lists it as an extra bench. It drives only the block's ports, like the
testbench, and runs from the project's root.

The bench decodes the case ``tests/cases/stalls``, which ``model/gen_cases.py
stalls`` writes. The case has LIMIT 1 and these utterances:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Utterances
     - Frames
   * - 0 to 11
     - One frame that emits one symbol, so that the symbol word and the
       end-of-utterance word are pushed one cycle apart
   * - 12
     - Four blank frames
   * - 13
     - Blank, LIMIT, blank, blank. Frame 2 is read one row before the
       last projection row of the predictor step.
   * - 14
     - Blank, LIMIT, LIMIT, blank, with symbol words inside the utterance

Run ``release``
---------------

The run loads the weights, starts the engine and decodes utterance 0. It
then does three things.

1. **Frame running dry at the read after LIMIT.** Utterance 13 is sent with
   the last beat of frame 2 held back. The opening frame anchors the
   engine's timing, because the engine waits for an utterance when it
   arrives. One pass with frame 2 early and one with it late give the cycle
   in which its last beat is just in time. The last beat is then placed at
   offsets -4 to +6 from that cycle, and the end-of-utterance word shows how
   long the engine waited.
2. **Capacity.** The engine is stopped and the NPU offers beats without a
   break. The block must take exactly 66 beats (16 frames and two skid
   beats).
3. **Full output FIFO at utterance starts.** The engine is started again
   with the frame buffer full of one-frame utterances, so that each slot
   release shows at the ports as ``enc_ready`` rising after a quiet stretch,
   and every release must let in exactly four beats. The intervals between
   releases are measured with ``sym_ready`` high. For each offset from -12
   to +3, the DMA then takes a symbol word and holds its end word, the next
   utterance adds its two words, and the utterance after that opens with
   three words waiting, which stalls the engine. The DMA takes the words
   again at the offset from the cycle in which ``enc_ready`` would have
   risen without the stall.

Every word is compared bit for bit with ``expected.hex``, and each offered
word must stay unchanged until it is taken. Each sweep must reach from an
offset without a stall to one with a stall, or the run fails.

.. code-block:: text

   release: read after LIMIT: offset of the last beat from just in time : cycles the end word
     came later, -4:0 -3:0 -2:0 -1:0 0:0 1:0 2:1 3:2 4:5 5:5 6:6
   release: 66 beats taken while the engine is stopped
   release: release intervals of the one-frame utterances: 672 672 672 672 672 672 672 672 672
     672 672 672
   release: offset of the first ready edge from the unstalled enc_ready rise : cycles the
     release moved, -12:0 -11:0 -10:0 -9:0 -8:0 -7:2 -6:2 -5:3 -4:4 -3:5 -2:6 -1:7 0:8 1:9 2:10 3:11
   release: 16 utterance starts with three words waiting; the stall held the release from
     offset -7 on
   release: 90 words compared, 45 bursts of beats after releases, 0 of them not 4 beats

Run ``egress``
--------------

The run decodes one-frame utterances, and twice utterance 14, while the DMA
drives ``sym_ready`` in patterns. After an event the DMA keeps ``sym_ready``
high for 0 to 7 edges and then drops it for 1, 2, 3 or 5 edges, which gives
32 patterns. The events are first the edges at which ``sym_valid`` is first
seen and, once all 32 patterns have run after those, the handshakes. Long
holds start after chosen end-of-utterance words. Four of 1,700 cycles bring
the FIFO to four words, the symbol word of the second utterance after the
hold being the third. Two of 6,000 cycles before utterance 14 stall the
engine inside that utterance, long enough that an engine that did not
stall would push six words. The run stops queueing utterances once every
pattern and long hold has run.

The run checks the symbol stream's rules of *Ascoli-RNNT interface*,
section Symbol stream: no unknown ``sym_valid``, and no unknown data while
it is set, ``sym_valid`` held until the word is taken, ``sym_data`` and
``sym_last`` unchanged while ``sym_valid`` is 1 and ``sym_ready`` is 0, and
every word bit for bit against ``expected.hex`` in order. It fails if a
pattern or a long hold never ran, or if no three words were ever taken in
consecutive cycles.

.. code-block:: text

   egress: 68 utterances decoded, 138 words expected
   egress: runs of each pattern after sym_valid rose, offsets 0 to 7 for each length: 1 1 1 ...
   egress: runs of each pattern after a handshake, offsets 0 to 7 for each length: 2 2 2 1 ...
   egress: 67 patterns, 6 long holds, 138 words compared, at most 4 taken in consecutive cycles

Results and run times
---------------------

Both runs pass on the RTL of ``cf13f7d``, in the simulator and in Verilator,
with the core clock at 0.909 ns and at 0.8 ns. The simulated times below are
at 0.909 ns. The wall times are
those of a Verilator build with the sign-off command's options on a
machine that other jobs shared. The testbench's ``limit`` run took 10 to
11 s on the sign-off command's own build at the same time.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Run
     - Simulated
     - Wall
     - Note
   * - ``release``
     - 178 us
     - 9.8 to 10.1 s
     - 102 us of it load the weights
   * - ``egress``
     - 162 us
     - 8.7 to 10.7 s
     - 102 us of it load the weights

``signoff run signoff/ascoli_rnnt_1250.toml --only design,bench -j 3`` (out
folder ``build/signoff-bench``) passed the design and bench checks, with
the testbench's twelve runs taking 79 s in all. That check runs the
testbench alone. The extra bench counts only for the coverage and mutant
checks, which were not run, so the sign-off command has not yet run this
bench.

Bad inputs
----------

Each bad input is a patched copy of ``rtl/`` in the build folder, run in the
simulator at 0.909 ns. A probe
module in a scratch copy of the file list (never committed) counted the
stall starts that fall in a cycle with ``fb_release`` or ``word_push`` set.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Patch
     - ``release``
     - ``egress``
   * - Release qualification removed (``release_slot = fb_release``)
     - pass, no stall starts on a release
     - pass
   * - Push qualification removed (``push_accept = push``)
     - pass
     - pass, no stall starts on a push
   * - FIFO condition four cycles late in ``stall_gen``
     - pass, 11 of the 16 utterance-start stalls start in a release
       cycle
     - pass
   * - The same, with the release qualification removed
     - **fail**: ``12 beats taken after one slot release, not 4``, then
       wrong words and the ingress's release assertion
     - pass
   * - FIFO almost-full from the next count, one cycle earlier
     - pass
     - pass, 4 stalls start in a push cycle
   * - The same, with the push qualification removed
     - pass
     - **fail**: ``word 14 is last 1 frame 0 symbol 0 logp 0, expected
       last 0 frame 0 symbol 99 logp -66`` (end words repeated)
   * - ``sym_ready`` registered before the pop
     - **fail**
     - **fail**: ``offered word 0x100000000 withdrawn or changed before
       it was taken``
   * - Skid of one beat
     - **fail**: ``the block took 65 beats while stopped, not 66``
     - pass
   * - FIFO almost-full never set
     - **fail**: ``offsets -12 to 3 do not reach from no stall to a
       stall``
     - **fail**: end words lost and the FIFO's overflow assertion

The two timing changes with their qualification kept are not faults. They
show that the sweeps run a stall that starts in a release cycle or a push
cycle as soon as the design's timing allows one, and that the design then
passes. The same changes without the qualification fail. While the bench
was being written, the sweep of a frame running dry also failed once with
``offsets -4 to 6 do not reach from no stall to a stall``, when its first
pass met the engine still computing the start state.

What is not covered
-------------------

On the RTL of ``cf13f7d`` no stall starts in a release or a push cycle, as
run stall-release found, so the qualifications are still not exercised by a
correct design. The sweeps move the port causes, not the stall's first
cycle. The offset at which the utterance-start sweep first holds the
release (-7) marks the last ready edge that still clears the FIFO
condition, not where the stall starts, and the bench cannot tell from the
ports whether a stall started in the release cycle. Only the probe showed
it for the patched timing.

The sign-off command runs the bench on the RTL only, in its coverage and
mutant checks (run signoff-13), and not at a release. ``make stall-netlist``
runs it on both netlists (below). A frame running dry at
a blank frame advance is left to the testbench's ``dry`` run. Stalls from
both causes at once, resets during a stall, and a stall inside a cut
utterance are not swept. The bench checks for unknown values on the symbol
stream, that the late pass held the engine up, and that the case has the
utterances the runs need, but none of these checks was seen to fail.

Run stall-netlist-1: the netlists
---------------------------------

``make stall-netlist`` (``scripts/bench_netlist``) runs both tests of the
bench on the synthesized and on the final netlist in the simulator, zero
delay, with the kit's cell models renamed to each threshold flavour of the
netlist, at 0.8 ns. A test passes only if the simulator exits with 0, the
bench prints ``BENCH PASS`` and no ``ERROR`` line stands in the log.
``make signoff`` runs it beside the scan flush and the reset check.

Run stall-netlist-1 is ``make -o build/final/ascoli_rnnt.odb stall-netlist``
on the build of run route-11, whose synthesized and final netlists are
byte-equal to those of run signoff-13 (SHA-256 ``134d9441fccd...`` and
``e90348c4c29e...``). It took 2 minutes 53 seconds for the four
simulations:

.. code-block:: text

   synthesized netlist
   bench netlist: release: PASS (simulator exit 0, [   168.539 us] release: 0 errors)
   bench netlist: egress: PASS (simulator exit 0, [   154.663 us] egress: 0 errors)
   final netlist
   bench netlist: release: PASS (simulator exit 0, [   168.539 us] release: 0 errors)
   bench netlist: egress: PASS (simulator exit 0, [   154.663 us] egress: 0 errors)

The script was seen to fail on a copy of the final netlist in which the
output buffer of ``sym_data[3]`` takes the net of ``sym_data[31]``: both
tests failed with 10 errors each, the first ``word 0 is last 0 frame 0
symbol 98 logp -969, expected ... logp -961``.

The netlists run with zero delay, so the runs show the function of
synthesis, scan insertion, repairs and the clock tree, not their timing.
Both netlists ended each test at the same simulated time.
