Core resets against waiting transfers, and requantizer ties (runs host-rounding)
================================================================================

Two one-line faults in the RTL pass every run of the locked testbench (the faults check of run
signoff-bench1 below):

- ``rtl/ahb_slave.v``, the data phase's ``S_CORE`` branch: a transfer that waits on the core when a
  core reset arrives ends OKAY, without its effect, in place of ERROR
  (``faults/hresp_okay_on_core_reset.patch``). *Ascoli-RNNT interface*, Core reset and Concurrent
  requests, asks for ERROR for a word 7 write, read miss or CTRL write that is waiting on the core.
- ``rtl/requant_unit.v``, the rounding: exact ties rounded toward zero in place of away from it
  (``faults/requant_ties_toward_zero.patch``). *Ascoli-RNNT specification*, Notation, defines
  ``rnd`` with ties away from zero, after section 1.4 of the thesis in the References.

This record gives the test that each fault now fails and the runs that show it. No RTL, constraint
or layout script changes.

The rounding case (``tests/cases/rounding``)
---------------------------------------------

``model/gen_cases.py rounding`` writes it. The weights are random with LIMIT 3, the vocabulary is
calibrated as in the other cases, and the multipliers of the gates, the projection and the logits
are then rounded to powers of two (gates scale 1; projection and logits scale 256 with the shift 8
higher), so that one gate or projection value in 256 and one logit in 64 is an exact tie. The
generator keeps six-frame utterances until each of the gate and projection faults changes the
words of two of them, and then adds one-frame utterances, found by stepping single elements of a
frame, until each logit fault changes the words of two. The faults it judges by are the model with
ties toward zero for both signs, or for one sign in the gates and projection or in the logits.

.. code-block:: text

   frames 22, utterances 7, words 29, symbols 22, end words 7
   exact ties: positive gates and projection 25, negative 16; positive logits 42, negative 38

Generating it took 66 s; a second generation gave the committed files byte for byte.
``model/test_model.py`` checks that the case holds ties of both signs in both paths and that each
of the five faults changes its words (100 passed, 0 failed). With the stall case's files in place
of the rounding case's, the check failed 6 times.

The stall bench's run ``rounding`` (``+test=rounding``) loads the case, decodes every utterance and
compares every word with the model's.

The host port bench (``tests/benches/host_tb.sv``)
--------------------------------------------------

Top ``host_tb``, run ``reset_race``. It drives only the block's ports. For each of three transfers
that wait on the core (a word 7 write, a read miss and a CTRL write) it sweeps the fall of
``rst_n`` from 8 ``hclk`` cycles before to 10 after the edge that samples the address phase, at
four phases of ``clk`` against ``hclk`` (0, 0.6, 1.2 and 1.9 ns), with a full reset and set-up
between points. Each outcome is checked against its effect:

- OKAY: the row, the read data or CTRL took effect; ERROR: no effect in part (a word 7 write may
  be written whole, as the interface allows), the staged words are kept and the read buffer is
  invalidated;
- a transfer that starts within the interface's six-edge window after the ``rst_n`` fall ends in
  ERROR after two wait states;
- each kind of transfer ends in ERROR at least once after waiting on the core;
- the AHB-Lite rules for ``ahb_hreadyout`` and ``ahb_hresp`` (a two-cycle ERROR, no X), and a
  watchdog on every transfer and status poll.

The sign-off configurations list the bench, and the rounding run of the stall bench, as extra
benches, so that the coverage and mutant checks run them, at each configuration's period.

Runs
----

``make host-bench`` and ``make rounding-bench`` run the two tests on the RTL at 0.909 ns in the
simulator, through ``scripts/bench_netlist --rtl``. On the RTL of commit ``1da8919``:

.. code-block:: text

   reset_race: word 7 write: offsets -8 to 10 at 4 phases, 37 OKAY, 39 ERROR, 2 wait states when
     refused at once, 16 ERRORs after waiting on the core with 3 to 6 wait states, 0 of the ERRORs
     with the row written
   reset_race: read miss: offsets -8 to 10 at 4 phases, 25 OKAY, 51 ERROR, 2 wait states when
     refused at once, 28 ERRORs after waiting on the core with 3 to 9 wait states
   reset_race: CTRL write: offsets -8 to 10 at 4 phases, 33 OKAY, 43 ERROR, 2 wait states when
     refused at once, 20 ERRORs after waiting on the core with 3 to 7 wait states
   reset_race: 0 errors
   rounding: 7 utterances decoded, 29 of 29 words compared, 0 mismatched

On copies with each fault applied, the same targets failed:

.. code-block:: text

   bench netlist: reset_race: FAIL (simulator exit 1, [    63.009 us] reset_race: 62 errors, ...)
   bench netlist: rounding: FAIL (simulator exit 1, [   147.658 us] rounding: 7 errors, ...)

The first error of each: ``word 7 write at offset -3, phase 1.9 ns: OKAY, but the row reads`` the
old row; ``word 8 is last 0 frame 5 symbol 3 logp -1162, expected ... logp -1164``. The rounding
run found 7 of 29 words mismatched.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - what
     - result
   * - signoff-bench1
     - ``signoff run signoff/ascoli_rnnt.toml --only lock,design,bench,coverage,mutants,faults``,
       on a working tree whose benches, cases and configuration extra benches were then committed
       unchanged as ``176e586``; its fault entries then named the bench check
     - lock, design, bench, coverage and mutants passed: coverage 99.04% of lines (2,064 of
       2,084) and 99.37% of branches (1,429 of 1,438), mutants 29 of 30 and 20 of 20. The faults
       check failed, 5 of 7: the locked testbench passes both new faults
   * - signoff-faults1
     - the faults check alone, with the two entries naming the coverage check
     - failed, 5 of 7: with either fault the coverage check's extra bench run fails, which fails
       the coverage check, but the faults check counts it as a run that could not be judged
       ("no item of coverage went from pass to fail", with the bench's first error)
   * - signoff-faults2
     - the faults check alone, on a working tree equal to ``1da8919`` in every file it reads:
       each new fault runs its make target and must print its FAIL line
     - passed, 7 of 7: ``bench netlist: FAIL reset_race`` and ``bench netlist: FAIL rounding``,
       the five earlier faults caught by the locked testbench as before
   * - m1-bench-1
     - ``signoff run signoff/ascoli_rnnt_m1.toml --only lock,design,bench,coverage,mutants``
       on the change's patched sources, with host_tb and the rounding run listed
     - passed, 5 of 5
   * - ci-7
     - ``.ci/run`` on a clean clone of ``014bf8c`` with an empty HOME
     - passed in 7.3 minutes (439 s); its ``make bench`` ran host_tb and the rounding run within the
       coverage and mutant checks (coverage and mutants as in signoff-bench1, the mutant check 437 s)
   * - signoff-bench-1250-1
     - ``signoff run signoff/ascoli_rnnt_1250.toml --only lock,design,bench,coverage,mutants,faults``
       in run ci-7's clone, at the 1.25 GHz grade's period
     - passed, 6 of 6: coverage and mutants as above, faults 7 of 7 with the same two FAIL lines
   * - ci-8
     - ``.ci/run`` on a clean clone of ``4e7f235`` (this record's first commit) with an empty HOME
     - passed in 7.1 minutes (428 s)
