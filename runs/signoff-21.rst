Release run signoff-21: all four configurations with --release
===============================================================

Run signoff-21 is ``make -j 4 signoff SIGNOFF_FLAGS=--release RUN_NAME=signoff-21 SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``5a2b3e0`` with its own empty build folder.
One make built the base and metal change 1 from the sources, with the change routed around the
keep-out (about 11 minutes, every project check passing, the keep-out checks on the change and
their bad inputs included), ran the change's two configurations side by side (about 46 minutes)
and then the base's two (about 43 minutes), and exited 0. All four configurations ended
**SIGNOFF PASS** with the release bars, every figure within the record's bounds (record 17 of 17 in
each, against signoff-16 for the base and signoff-20 for the change): the change's with 32 checks
passed each, the base's with 31 each ([frozen] does not apply to the base, which freezes nothing).

The build equals the earlier ones byte for byte where it should: the synthesized netlist (SHA-256
``134d9441...``, release 2.0's), the base's final DEF (``dce2264e...``, run signoff-16's) and the
change's DEF (``1b176be1...``, run m1-layout-2's), and the committed views of both equal the fresh
ones (the [rebuilt] items below).

The project's checks before the sign-off command, from the make log, in its order. The first
keep-out wiring and floorplan lines are the base's, and those after the change's scan flush are the
change's:

.. code-block:: text

   reset xcheck: PASS (simulator exit 0, log build/reset_xcheck/rtl/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/reset_xcheck/netlist/simulation.log)
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   spare count: PASS, every stage holds the spares of place_gp
   m1 check bad cut: PASS, m1 stage: STOP: net _014988_: the cut reaches M5 (M5 ( 159132 166736 ) ( * 191820 ))
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor and none on M5 or M6 where it crosses the keep-out
   check_floorplan: all passed
   bench netlist: PASS (2 of 2 tests)
   bench netlist: PASS (2 of 2 tests)
   check plain sdc: PASS build/views/grade_1100/func_slow.sdc
   check plain sdc: PASS build/views/grade_1100/func_typical.sdc
   check plain sdc: PASS build/views/grade_1100/func_fast.sdc
   check plain sdc: PASS build/views/grade_1100/shift_slow.sdc
   check plain sdc: PASS build/views/grade_1100/shift_typical.sdc
   check plain sdc: PASS build/views/grade_1100/shift_fast.sdc
   check plain sdc: PASS build/views/grade_1250/func_slow.sdc
   check plain sdc: PASS build/views/grade_1250/func_typical.sdc
   check plain sdc: PASS build/views/grade_1250/func_fast.sdc
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef
   check plain sdc: PASS build/views/grade_1250/shift_slow.sdc
   check plain sdc: PASS build/views/grade_1250/shift_fast.sdc
   check plain sdc: PASS build/views/grade_1250/shift_typical.sdc
   scan flush: PASS (simulator exit 0, log build/m1/scan_flush/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/rtl/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/synth/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/final/simulation.log)
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor and none on M5 or M6 where it crosses the keep-out
   check_floorplan: 3 used spare flops from build/m1/layout/spares_used.txt belong on the chains
   check_floorplan: all passed
   bench netlist: PASS (2 of 2 tests)
   m1 check keep-out bad: PASS, all three checks fail on their bad inputs
   bench netlist: PASS (2 of 2 tests)

Metal change 1 at 1.1 GHz (``signoff/ascoli_rnnt_m1.toml``)
-----------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  frozen       18 of 18 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  crossings    6 of 6 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        36 of 36 items passed, 399 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  macros       11 of 11 items passed, 583 s
   PASS  exceptions   3 of 3 items passed, 999 s
   PASS  constrained  19 of 19 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1000 s
   PASS  sdc          21 of 21 items passed, 1000 s
   PASS  power        4 of 4 items passed, 1013 s
   PASS  routing      6 of 6 items passed, 1195 s
   PASS  bench        16 of 16 items passed, 1199 s
   PASS  coverage     5 of 5 items passed, 1202 s
   PASS  rtl          7 of 7 items passed, 1319 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  gatesim      24 of 24 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2145 s
   PASS  mutants      2 of 2 items passed, 2201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 510 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4127e+05 power_mw=77.699 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt_m1: 32 passed; not applicable: antenna, levels

Metal change 1 at 1.25 GHz (``signoff/ascoli_rnnt_1250_m1.toml``)
-----------------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  frozen       18 of 18 items passed, 145 s
   PASS  crossings    6 of 6 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  corners      11 of 11 items passed, 364 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 988 s
   PASS  constrained  19 of 19 items passed, 989 s
   PASS  clocks       16 of 16 items passed, 989 s
   PASS  sdc          21 of 21 items passed, 990 s
   PASS  coverage     5 of 5 items passed, 1012 s
   PASS  bench        16 of 16 items passed, 1036 s
   PASS  power        4 of 4 items passed, 1086 s
   PASS  routing      6 of 6 items passed, 1089 s
   PASS  macros       11 of 11 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  mutants      2 of 2 items passed, 2220 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 510 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4127e+05 power_mw=87.734 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250_m1: 32 passed; not applicable: antenna, levels

The base at 1.1 GHz (``signoff/ascoli_rnnt.toml``)
--------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  crossings    5 of 5 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  corners      11 of 11 items passed, 425 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  exceptions   3 of 3 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1000 s
   PASS  constrained  19 of 19 items passed, 1000 s
   PASS  sdc          21 of 21 items passed, 1000 s
   PASS  coverage     5 of 5 items passed, 1087 s
   PASS  bench        16 of 16 items passed, 1154 s
   PASS  macros       11 of 11 items passed, 1232 s
   PASS  power        4 of 4 items passed, 1422 s
   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1653 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 343 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=77.696 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83283 exceptions=16 excepted_endpoints=3016 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt: 31 passed; not applicable: frozen, antenna, levels

The base at 1.25 GHz (``signoff/ascoli_rnnt_1250.toml``)
--------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  crossings    5 of 5 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 458 s
   PASS  electrical   13 of 13 items passed, 458 s
   PASS  slack        36 of 36 items passed, 460 s
   PASS  corners      11 of 11 items passed, 460 s
   PASS  macros       11 of 11 items passed, 521 s
   PASS  coverage     5 of 5 items passed, 786 s
   PASS  bench        16 of 16 items passed, 999 s
   PASS  constrained  19 of 19 items passed, 1078 s
   PASS  clocks       16 of 16 items passed, 1079 s
   PASS  exceptions   3 of 3 items passed, 1079 s
   PASS  sdc          21 of 21 items passed, 1079 s
   PASS  rtl          7 of 7 items passed, 1100 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  power        4 of 4 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1436 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   PASS  mutants      2 of 2 items passed, 2207 s
   PASS  drc          3 of 3 items passed, 2238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 346 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=87.73 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83283 exceptions=16 excepted_endpoints=3016 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250: 31 passed; not applicable: frozen, antenna, levels

