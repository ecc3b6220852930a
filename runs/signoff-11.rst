Release runs signoff-11a and signoff-11
=======================================

Run signoff-11a: release 1.1 from a clean checkout
--------------------------------------------------

``signoff run signoff/ascoli_rnnt.toml -j 6 --release`` ran on a clean
checkout of commit ``33abb51`` after ``make final views check-plain-sdc
check-abstract scan-flush reset-xcheck check-floorplan check-keepout``,
which all passed. Between ``33abb51`` and the release commit of 1.2 only the
change's own files, the README, the runs and views-eco1/ differ, so
release 1.1's sources, scripts, constraints, views and record are the same
in both. The build gave the same final DEF as release 1.1 (SHA-256
``af6aee59`` in ``views/MANIFEST``), and every figure equals signoff-9's:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 4714 s
   PASS  drc          3 of 3 items passed, 4757 s
   PASS  faults       2 of 2 items passed, 406 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=60632 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12381 wire_length_um=6.3309e+05 power_mw=77.316
            period_ns=0.909 setup_slack_ns=0.075041 hold_slack_ns=0.006398 timed_endpoints=83089
   SIGNOFF PASS ascoli_rnnt: 31 passed; not applicable: frozen, antenna, levels

Run signoff-11: release 1.2 from a clean checkout
-------------------------------------------------

``make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS="--release --record" RUN_NAME=signoff-11`` ran on a clean
checkout of commit ``427943e``. It rebuilt release 1.1's database and
views and ran their checks, then the change (run eco-4's figures again: 429
cells added, +70.2 ps and +6.9 ps in the flow's final report), its views
and its checks, all of which passed:

.. code-block:: text

   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   reset xcheck: PASS    (RTL and release 1.1's final netlist)
   check_floorplan: all passed          (release 1.1's placed database)
   check_keepout_wires: PASS ...        (release 1.1's final DEF)
   check abstract: PASS pins and obstructions of build/eco/views/ascoli_rnnt.lef equal those of views/ascoli_rnnt.lef
   scan flush: chain 4, 2650 flops, 65 bits compared, 0 wrong
   scan flush: chain 7, 963 flops, 1752 bits compared, 0 wrong
   scan flush: PASS (simulator exit 0, log build/eco/scan_flush/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/eco/reset_xcheck/simulation.log)
   PASS chains_cover_flops: 19418 of 19418 scan flops on the chains
   PASS chains_balanced: core chains from 2630 to 2650 flops
   check_floorplan: all passed          (the change's final database)
   check_keepout_wires: PASS ...        (the change's final DEF)

The sign-off command then refused the flags:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The change's figures were recorded by ``signoff run
signoff/ascoli_rnnt_eco1.toml -j 7 --record`` on the same build. Every
check passed but one: rebuilt failed on ``func_fast.sdc`` and
``shift_fast.sdc`` of views-eco1/, which came from the working build, where
the fast corner's plain constraints list the derates of the two SRAMs in
the other order. Every other view was equal byte for byte. Commit
``45b2f39`` took views-eco1/ from this build, and commit ``6709e12`` the
record:

.. code-block:: text

   FAIL  rebuilt      8 of 10 items passed, 4 s
   PASS  frozen       5 of 5 items passed, 461 s
   PASS  equiv        6 of 6 items passed, 903 s
   PASS  slack        36 of 36 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 4464 s
   PASS  mutants      2 of 2 items passed, 4466 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 709 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=60854 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12436 wire_length_um=6.3896e+05 power_mw=77.335
            period_ns=0.909 setup_slack_ns=0.076117 hold_slack_ns=0.006399 timed_endpoints=83283
   SIGNOFF FAIL ascoli_rnnt_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The checkout was then moved to ``6709e12``, which changes none of the
build's inputs, and the release run of the change's configuration ran on
the same build with ``signoff run signoff/ascoli_rnnt_eco1.toml -j 12
--release``. Release 1.1's sign-off in this build was stopped to give it the
cores, since run signoff-11a had signed off the same sources.

It ended SIGNOFF PASS with the release bars, 32 checks passed, and every
figure equal to the recorded one:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        36 of 36 items passed, 410 s
   PASS  drc          3 of 3 items passed, 3341 s
   PASS  mutants      2 of 2 items passed, 3484 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=60854 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12436 wire_length_um=6.3896e+05 power_mw=77.335
            period_ns=0.909 setup_slack_ns=0.076117 hold_slack_ns=0.006399 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt_eco1: 32 passed; not applicable: antenna, levels

The frozen table found 429 cells added, none removed, resized or moved, and
586 nets routed again. The goals are cells_added 429 (at most 1,000) and
cells_moved 0 (at most 0). The one surviving mutant is release 1.1's
status-request survivor, in ``cdc_send.v`` line 32. Power at SS is 77.3 mW:
4.2 clock, 7.9 sequential, 3.5 combinational and 61.8 for the macros. The
IR drop is 2.55% on VSS and 1.98% on VDD, and coverage is 98.9% of lines
and 99.3% of branches.

The CI script passed on a clean clone of ``6709e12`` in 41 minutes. That
clone ran beside this run, at a load of 15 to 20 on 15 cores, so the time
is no measure of an idle runner.
