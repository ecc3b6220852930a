Mutants on the RTL as Yosys reads it
====================================

The first mutant check (run mutants-1) stopped before drawing any mutant:
with no mutant on, the workload run failed on the RTL as Yosys reads it,
while Verilator's build of the same RTL passed every run.

.. code-block:: text

   error run: with no mutant on, run test=workload of ascoli_rnnt_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL ... ERROR word 0 is last 0
   frame 3 symbol 125 logp -3475, expected last 0 frame 5 symbol 38 logp -24

The ``ahb`` run failed in the same build with weight words 1 to 6 reading 0.
Swapping one module at a time for its Yosys version isolated two modules,
``ahb_slave`` (the row staging buffer) and ``operand_unit`` (the frame,
embedding and h captures). A random comparison of ``operand_unit`` against
its Yosys version showed the frame and h registers diverging on the first
capture. Both modules wrote registers through a variable part-select
(``frame_q[256*frame_beat +: 256] <= ...``), and in the staging buffer the
index of word 7 ran past the 224-bit register.

Every such write now decodes its own enable in a generate loop, and the
slot flags of ``enc_ingress`` were rewritten the same way. With that, the
Yosys build passes every run and the mutant check passes its bars. The
survivors it printed, and the tests written for them, are listed in the
README's open items until each has a test that catches it.

Survivors and the tests written for them
----------------------------------------

The check at commit ``f1b64b8`` caught 27 of 30 mutants and 18 of 20 in
control logic. Commit ``8dba599`` added tests for its survivors, and the
check on that commit (run mutants-2, in a clean clone) left three:

.. list-table::
   :header-rows: 1

   * - mutant
     - state
   * - logit LSB of requantizer unit 2 inverted on saturated values
     - only a tie between two saturated logits shows it; the ties case now
       holds such a tie for each requantizer unit, and the limit run fails
       on this fault applied by hand
   * - status request of the core-to-fabric snapshot handshake
     - not visible at the ports: the surviving form drops the request one
       cycle early, so snapshots come more often and stay correct
   * - enable of weight macro 1 held at 1
     - not visible at the ports: the extra reads never reach the gather,
       whose select comes from the pin registers, so only power changes
   * - output FIFO bypass (``store_empty`` stuck at 0)
     - caught by the limit run since ``8dba599``
   * - first-frame flag of one slot
     - caught by the stop run since ``8dba599``
   * - group 0's capture strobe resetting to 1
     - caught by the limit run since ``8dba599``

The check on commit ``c82d2b7`` (run mutants-3) caught 28 of 30 mutants and
20 of 20 in control logic. The two survivors are the status request and the
macro enable above.
