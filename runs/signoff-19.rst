Release run signoff-19: all four configurations with --release
===============================================================

Run signoff-19 is ``make -j 4 signoff SIGNOFF_FLAGS=--release RUN_NAME=signoff-19 SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``4949b51`` with its own empty build folder
(its sources, scripts, views and records equal those of ``74c5d56``; the later commits change only the
README and run records). One make built the base and metal change 1 from the sources (about 27
minutes), ran the change's two configurations side by side (about 70 minutes) and then the base's two
(about 75 minutes), and exited 0. All four configurations ended **SIGNOFF PASS** with the release
bars, every figure within the record's bounds (record 17 of 17 in each): the change's with 32 checks
passed each, the base's with 31 each ([frozen] does not apply to the base, which freezes nothing).
This run completes what run signoff-18 left unfinished.

Metal change 1 at 1.1 GHz (``signoff/ascoli_rnnt_m1.toml``), the log's check lines
-----------------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 90 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  frozen       18 of 18 items passed, 347 s
   PASS  electrical   13 of 13 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 476 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  corners      11 of 11 items passed, 505 s
   PASS  crossings    6 of 6 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  equiv        6 of 6 items passed, 942 s
   PASS  exceptions   3 of 3 items passed, 1600 s
   PASS  constrained  19 of 19 items passed, 1602 s
   PASS  clocks       16 of 16 items passed, 1602 s
   PASS  sdc          21 of 21 items passed, 1602 s
   PASS  routing      6 of 6 items passed, 2062 s
   PASS  coverage     5 of 5 items passed, 2152 s
   PASS  macros       11 of 11 items passed, 2176 s
   PASS  power        4 of 4 items passed, 2293 s
   PASS  bench        16 of 16 items passed, 2443 s
   PASS  rtl          7 of 7 items passed, 2829 s
   PASS  ir           2 of 2 items passed, 2897 s
   PASS  gatesim      24 of 24 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 4036 s
   PASS  mutants      2 of 2 items passed, 4175 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1109 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4126e+05 power_mw=77.699 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt_m1: 32 passed; not applicable: antenna, levels

Metal change 1 at 1.25 GHz (``signoff/ascoli_rnnt_1250_m1.toml``), excerpt
--------------------------------------------------------------------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       18 of 18 items passed, 406 s
   PASS  slack        36 of 36 items passed, 555 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  equiv        6 of 6 items passed, 873 s
   PASS  bench        16 of 16 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 2786 s
   PASS  drc          3 of 3 items passed, 4055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1146 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4126e+05 power_mw=87.733 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250_m1: 32 passed; not applicable: antenna, levels

The base at 1.1 GHz (``signoff/ascoli_rnnt.toml``), the log's check lines
-------------------------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  crossings    5 of 5 items passed, 557 s
   PASS  coverage     5 of 5 items passed, 786 s
   PASS  macros       11 of 11 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 1533 s
   PASS  electrical   13 of 13 items passed, 1575 s
   PASS  parasitics   3 of 3 items passed, 1579 s
   PASS  corners      11 of 11 items passed, 1584 s
   PASS  slack        36 of 36 items passed, 1585 s
   PASS  routing      6 of 6 items passed, 2292 s
   PASS  bench        16 of 16 items passed, 2322 s
   PASS  exceptions   3 of 3 items passed, 2529 s
   PASS  constrained  19 of 19 items passed, 2530 s
   PASS  clocks       16 of 16 items passed, 2531 s
   PASS  sdc          21 of 21 items passed, 2532 s
   PASS  power        4 of 4 items passed, 2542 s
   PASS  ir           2 of 2 items passed, 2921 s
   PASS  gatesim      24 of 24 items passed, 3106 s
   PASS  drc          3 of 3 items passed, 4146 s
   PASS  mutants      2 of 2 items passed, 4172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 604 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=77.696 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83283 exceptions=16 excepted_endpoints=3016 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt: 31 passed; not applicable: frozen, antenna, levels

The base at 1.25 GHz (``signoff/ascoli_rnnt_1250.toml``), excerpt
-----------------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 964 s
   PASS  slack        36 of 36 items passed, 1387 s
   PASS  bench        16 of 16 items passed, 1820 s
   PASS  ir           2 of 2 items passed, 2976 s
   PASS  drc          3 of 3 items passed, 4193 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 586 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=87.73 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83283 exceptions=16 excepted_endpoints=3016 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250: 31 passed; not applicable: frozen, antenna, levels

IR drop (each configuration's report): at 1.1 GHz VDD 1.566% and VSS 1.705%, at 1.25 GHz VDD 1.760%
and VSS 1.885% (at most 3% each), in the base and the change alike. The figures lines give the same
timing, cycles and cell area for the base and the change, and power within 0.003 mW; they differ in synth_cells (the base's
netlist, 61,718 cells, against the resynthesized patched RTL of the change's proof, 61,529), in the
wire length (640,280 um against 641,260 um, the change's branches) and in the timed and excepted
endpoints (83,283 and 3,016 against 83,295 and 3,020, from the change's rewired spares; this record
does not break the difference down by endpoint).
