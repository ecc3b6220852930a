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

Rules for the last two survivors (run mutants-4)
------------------------------------------------

Run mutants-4 ran on the working tree of commit ``b2a03e8`` with the
testbench changes of this section and of run stall-release not yet
committed, on the RTL frozen at ``34fccf9``. It caught 29 of 30 mutants and 20 of 20 in control logic, and
its files are in ``build/sb-mut/mutants``.

.. list-table::
   :header-rows: 1

   * - mutant
     - mutants-3
     - mutants-4
   * - enable of weight macro 1 held at 1 (number 25)
     - survived
     - caught by the ``ahb`` run
   * - status request of the core-to-fabric snapshot handshake (number 6)
     - survived
     - survived

The weight macro model (``tb/macros/fakeram7_256x256.v``) now checks its own
pins. The rows of a pass are read in rising order, the repeat of a read in a
stall's last cycle follows a stall cycle with the enable low, and host row
accesses come a handshake apart, so a macro enabled for the same row in two
cycles in a row was enabled without an access. The model stops the run with
``$error`` when it sees that. With the enable of macro 1 held at 1, the macro
reads its last row again in every idle cycle, and the first run fails at the
model's 16th edge:

.. code-block:: text

   Assertion failed in ascoli_rnnt_tb.dut.u_weight_store.port[1].sram.macro:
   row 255 enabled in two cycles in a row, we_in 0

The same fault applied by hand to a scratch copy of ``weight_store`` (the
enable of macro 1 tied to 1) failed the ``workload`` and ``ahb`` runs with the
same message for row 0. The check runs only in runs of the testbench
(``+test=``), because the scan flush drives the same model with scan data,
and only from the 16th ``clk`` edge on, after the reset that every run applies
from time 0. The model serves every simulation of the macro, so the rule also
holds on the synthesized and final netlists, where the RTL's module names are
gone. The gate-level check passed with it (``build/sb-gate``, 24 of 24).

The surviving status mutant follows the request from ``start`` alone, so the
request falls in the cycle after it rose and is raised again before the
acknowledge arrives. The fabric still captures a correct snapshot, which
only comes more often, so nothing changes at the ports or at a macro pin. A
checker that states the four-phase rule, bound from the testbench to
``cdc_send`` and ``cdc_receive``, caught it in a scratch copy:

.. code-block:: text

   Assertion failed in ascoli_rnnt_tb.dut.u_host_port.u_status.request_rule:
   request dropped before its acknowledge was seen

The same checker failed once on each of five more faults applied to scratch
copies of the two modules: a request kept after its acknowledge, a request
raised before the acknowledge fell, and an acknowledge raised without a
request, dropped while the request was still up, or kept after it fell. The
sign-off command refuses such a checker, however, as a first run with the
checkers in a testbench file of their own showed. Its design check counts
every ``bind`` from the testbench as reaching inside the design:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design:
   tb/ascoli_rnnt_rules.sv:121 bind cdc_send, tb/ascoli_rnnt_rules.sv:131 bind cdc_receive,
   tb/ascoli_rnnt_rules.sv:138 bind fakeram7_256x256

The mutant check also simulates the flattened RTL, in which ``cdc_send`` no
longer exists, and it reads the RTL without its assertions. No rule that the
testbench may hold can see this mutant, so it stays a survivor. The checker
was dropped, and the macro rule moved into the macro model. In silicon the
early drop would let the snapshot payload change while the fabric captures
it. The crossing check looks at the structure of each crossing, not at the
order of its handshake, so the four-phase rule is left unchecked by any run.

Release 1.1 (run mutants-5)
---------------------------

Run mutants-5 is ``make bench`` on commit ``5ca41fa``, the RTL of release 1.1
with its group clock gates. The sign-off command drew a new set of mutants
from the changed RTL, and the locked testbench caught 28 of 30 and 20 of 20
in control logic (the bars are 85% and 70%). The run took 5 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 308 s
     survivor 6 (all): rtl/cdc_send.v:32: the value after 'req <= 1'b0;' stuck at 0,
       in the logic of u_host_port.u_status.req
     survivor 28 (all): rtl/mac_lane.v:58: bit 0 of 'sum_f & carry_e' stuck at 1,
       in the logic of u_mac_array.lane[8].u_lane.carry_g

Survivor 6 is the status request of the section above, and no rule that the
testbench may hold can see it.

Survivor 28 is new. Bit 0 of ``sum_f & carry_e`` reaches only bit 1 of
``carry_g``, and release 1.1 stores bits 5 to 14 of ``carry_g`` alone,
because bits 0 to 4 and 15 are always 0. The mutated bit therefore reaches no
register and no output, and no test can catch it. The command could not try
the survivors for equivalence, since its prover cannot model the design's
macros (``$mem_v2``), so the mutant counts as a survivor. The testbench is
locked for release 1.1, so no test was added, and the RTL keeps the unread
bits of the carry row as written.

In run signoff-8, on the RTL with flat vectors in place of the arrays that
load on several clocks (commit ``d12cd46``), the command drew its mutants
again. It caught 29 of 30 and 20 of 20, and proved one more equivalent. The
status request (survivor 6) is the only survivor.
