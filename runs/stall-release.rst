Stalls next to a slot release or a word push (run stall-release)
================================================================

Finding D14 of *Ascoli-RNNT design review* concerns a stall that starts in the
cycle in which ``seq_ctrl`` pulses a slot release to ``enc_ingress`` or a word
push to ``sym_egress``. The controller is frozen from the stall's first cycle,
so a pulse that is high in that cycle stays high for the whole stall, and the
ungated ingress would release one slot in every stalled cycle. *Ascoli-RNNT
specification*, section Stall, therefore qualifies both pulses with
``stall_q``. Run stall-release looked for stimuli at the ports that start a
stall exactly in such a cycle, so that the qualification is tested.

Where a stall can start
-----------------------

The stall condition is built from registered inputs only, and each input
rises at a fixed distance from an engine event. In cycles of the engine,
that is cycles without stall, a stall starts as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - First stall cycle
   * - A push brings the output FIFO to three words
     - 2 cycles after that push
   * - An utterance opens with three or more words in the FIFO
       (``run`` rises)
     - 2 cycles after the utterance start, inside the read of its first
       frame and 4 cycles before that slot's release
   * - A frame advance finds the next frame incomplete
     - 2 cycles after the decision. The awaited slot is read after the
       stall and released 6 cycles after the stall's first cycle.

A symbol word is pushed when its log-softmax is done, 137 cycles after the
decision. The end-of-utterance word follows one cycle after the last symbol
word, or two cycles after a last decision that is blank. A slot is released 6
cycles after the frame advance that starts its read. No cause can therefore
rise in the cycle before a release or a push. The ports move these events only
as a whole. ``sym_ready`` decides whether a push fills the FIFO, and the
arrival of beats decides when an utterance opens or a wait ends, but neither
moves a stall start against the pulses. A sweep of the back-pressure start
over a window around the pulses therefore cannot land on them.

What was run
------------

A scratch copy of the project (outside the repository) added a probe module
to the testbench that printed every stall start with the values of
``fb_release`` and ``word_push``, and counted the engine cycles to the
nearest release and push. It ran all twelve runs of the testbench with the
new cases on the RTL. The committed testbench holds no such probe.

.. list-table:: Stall starts over the twelve runs, RTL
   :header-rows: 1
   :widths: 60 14 26

   * - Position of the first stall cycle
     - Stalls
     - Runs
   * - In a release cycle
     - 0
     -
   * - In a push cycle
     - 0
     -
   * - 2 cycles after a push, no release within 12 cycles
     - 16
     - ``stalls`` (seeds 1 and 2)
   * - 2 cycles after an end word push, 4 before a release
     - 19
     - ``limit`` 17, ``stalls`` 2
   * - 3 to 11 cycles after an end word push, 4 before a release
     - 9
     - ``limit``
   * - 6 cycles before the release of the awaited slot
     - 38
     - ``dry`` 29, ``stalls`` 9

The new directed cases stand in the ``limit`` run, after the ties case, and
each uses three one-frame utterances that reach LIMIT. The first one's end
word is held in the FIFO. The second one's symbol and end words, pushed back
to back as it ends, then fill the FIFO to three. The last beat of the third
one's frame is placed at one offset per case, from 5 cycles before to 7
cycles after the cycle at which the second symbol word would have been taken
with ``sym_ready`` high, and ``sym_ready`` stays low until 40 cycles after
that beat. Every word is compared bit for bit with the model's, and the three
held words leaving in consecutive cycles show that the FIFO held three.

.. list-table:: Utterance starts swept in the ``limit`` run (probe, RTL)
   :header-rows: 1
   :widths: 34 33 33

   * - Last beat placed
     - Stall start after the end word push
     - Stall start before the slot release
   * - -5 to -2 (4 cases)
     - 2 cycles
     - 4 cycles
   * - -1 to +7 (9 cases)
     - 3 to 11 cycles, one step per case
     - 4 cycles

With the frame already there, the utterance opens right after the end word
and the stall starts 2 cycles after its push. A later frame delays the
opening and the stall with it, while the FIFO holds three words and the
engine waits for the utterance without stalling. The stalls lasted 36 to 39
cycles.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Netlist
     - Run
     - Result
   * - RTL
     - bench, ``--out build/sb-bench2``
     - 12 of 12 runs pass
   * - Synthesized
     - gatesim, ``--out build/sb-gate``
     - 12 of 12 runs pass from three random starts and from all ones
   * - Final
     - gatesim, ``--out build/sb-gate``
     - 12 of 12 runs pass from three random starts and from all ones

The ``limit`` run prints the sweep as it goes:

.. code-block:: text

   limit: utterance starts: 672 cycles from one utterance's symbol word to the next
   limit: utterance starts: 13 utterance starts with a full FIFO, last beats placed -5 to 7 cycles
     from the expected symbol word

The ``limit`` run printed the same two lines from every start on both
netlists. The cases add about 0.1 s to the ``limit`` run on the RTL. All
twelve runs together took 16.6 s in the bench check of ``build/sb-bench2``
(``rtl_simulation_s``), against 17.3 s before the change on the same machine,
which other jobs shared, and 21.6 s against 20.5 s when run one after another
by hand. The gate-level check took 1,648 s at four jobs, and the ``limit`` run
in it 50 to 64 s on the synthesized netlist and 99 to 113 s on the final one.

What remains open
-----------------

No case starts a stall in a release or push cycle, because the frozen RTL
cannot do so from the ports. The qualification with ``stall_q`` is therefore
not exercised. In a scratch copy with both qualifications removed from
``enc_ingress`` and ``sym_egress``, all twelve runs still passed, so a fault
there goes unseen by every run. D14 stays open with that reason. The probe's
counts rest on the twelve runs with seed 1 and on the reading of the stall
causes above, not on a proof.

The check that three held words leave in consecutive cycles was seen to fail
once: with the first end word taken as well in a scratch copy of the
testbench, the FIFO held only two, and the ``limit`` run failed with
``the held words left at cycles 297385, 298092 and 298093, so the FIFO never
held three``.
