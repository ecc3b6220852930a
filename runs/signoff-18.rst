Release run signoff-18: all four configurations with --release
===============================================================

Run signoff-18 is ``make -j 4 signoff SIGNOFF_FLAGS=--release RUN_NAME=signoff-18 SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``74c5d56`` with its own empty build folder. It
built the base and metal change 1 from the sources (about 25 minutes) and ran the change's two
configurations side by side, in about 100 minutes; both ended **SIGNOFF PASS** with the release bars,
32 checks passed each, their figures within the record's bounds. The second wave, the base's two
configurations, had run for about 40 minutes, with 20 checks passed and none failed in each, when it was
stopped; it did not finish, and the base's last whole sign-off stays run signoff-16 (with
``--record``). The base's release run is still to be made.

Metal change 1 at 1.1 GHz (``signoff/ascoli_rnnt_m1.toml``), the log's check lines
-----------------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  frozen       18 of 18 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  parasitics   3 of 3 items passed, 821 s
   PASS  electrical   13 of 13 items passed, 821 s
   PASS  slack        36 of 36 items passed, 827 s
   PASS  corners      11 of 11 items passed, 827 s
   PASS  crossings    6 of 6 items passed, 1012 s
   PASS  equiv        6 of 6 items passed, 1234 s
   PASS  coverage     5 of 5 items passed, 1832 s
   PASS  bench        16 of 16 items passed, 2108 s
   PASS  exceptions   3 of 3 items passed, 2109 s
   PASS  constrained  19 of 19 items passed, 2109 s
   PASS  clocks       16 of 16 items passed, 2110 s
   PASS  sdc          21 of 21 items passed, 2110 s
   PASS  power        4 of 4 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2828 s
   PASS  macros       11 of 11 items passed, 2942 s
   PASS  rtl          7 of 7 items passed, 3065 s
   PASS  routing      6 of 6 items passed, 3212 s
   PASS  gatesim      24 of 24 items passed, 3511 s
   PASS  mutants      2 of 2 items passed, 4545 s
   PASS  drc          3 of 3 items passed, 4579 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1213 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4126e+05 power_mw=77.699 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt_m1: 32 passed; not applicable: antenna, levels

Metal change 1 at 1.25 GHz (``signoff/ascoli_rnnt_1250_m1.toml``), excerpt
--------------------------------------------------------------------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       18 of 18 items passed, 512 s
   PASS  slack        36 of 36 items passed, 750 s
   PASS  lvs          7 of 7 items passed, 792 s
   PASS  equiv        6 of 6 items passed, 1077 s
   PASS  bench        16 of 16 items passed, 2521 s
   PASS  ir           2 of 2 items passed, 3208 s
   PASS  drc          3 of 3 items passed, 4771 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1245 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4126e+05 power_mw=87.733 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250_m1: 32 passed; not applicable: antenna, levels

IR drop of the change at 1.1 GHz: VDD 1.566%, VSS 1.705%; at 1.25 GHz: VDD 1.760%, VSS 1.885% (at most
3% each), the base's figures of run signoff-16 to the last digit shown.
