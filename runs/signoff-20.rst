Record run signoff-20: metal change 1 routed around the keep-out, with --record
===============================================================================

Run signoff-20 is ``signoff run`` with ``--record`` and ``-j 6`` on
``signoff/ascoli_rnnt_m1.toml`` and ``signoff/ascoli_rnnt_1250_m1.toml``
side by side, in the build of commit ``946c4b3`` (run m1-layout-2's change
and views, runs/m1-keepout.rst), after ``make`` had run every project check
that ``make signoff`` runs before the sign-off command, all of which passed.
Both configurations ended **SIGNOFF PASS**, 31 checks passed each, in about
50 minutes. The record check does not compare in a ``--record`` run; it
wrote the 15 figures of each configuration to runs/signoff.csv.

Against run signoff-17's record of the change's first layout, two figures
moved: the wire length from 641,263 to 641,266 um, and the power at the slow
corner from 87.7332 to 87.7336 mW at 1.25 GHz and from 77.699 to 77.6993 mW
at 1.1 GHz. Every other figure is equal, setup and hold included.

Metal change 1 at 1.1 GHz (``signoff/ascoli_rnnt_m1.toml``), the log's check lines
-----------------------------------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  crossings    6 of 6 items passed, 194 s
   PASS  frozen       18 of 18 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  constrained  19 of 19 items passed, 968 s
   PASS  clocks       16 of 16 items passed, 968 s
   PASS  exceptions   3 of 3 items passed, 968 s
   PASS  sdc          21 of 21 items passed, 968 s
   PASS  bench        16 of 16 items passed, 1037 s
   PASS  power        4 of 4 items passed, 1252 s
   PASS  macros       11 of 11 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  routing      6 of 6 items passed, 1665 s
   PASS  rtl          7 of 7 items passed, 1669 s
   PASS  coverage     5 of 5 items passed, 1683 s
   PASS  gatesim      24 of 24 items passed, 2021 s
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2472 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 487 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4127e+05 power_mw=77.699 period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt_m1: 31 passed; not applicable: antenna, levels, record

Metal change 1 at 1.25 GHz (``signoff/ascoli_rnnt_1250_m1.toml``), the log's check lines
------------------------------------------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  frozen       18 of 18 items passed, 189 s
   PASS  crossings    6 of 6 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  grid         7 of 7 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 663 s
   PASS  parasitics   3 of 3 items passed, 665 s
   PASS  corners      11 of 11 items passed, 666 s
   PASS  slack        36 of 36 items passed, 667 s
   PASS  bench        16 of 16 items passed, 899 s
   PASS  macros       11 of 11 items passed, 899 s
   PASS  routing      6 of 6 items passed, 1116 s
   PASS  coverage     5 of 5 items passed, 1209 s
   PASS  power        4 of 4 items passed, 1416 s
   PASS  exceptions   3 of 3 items passed, 1505 s
   PASS  constrained  19 of 19 items passed, 1506 s
   PASS  clocks       16 of 16 items passed, 1506 s
   PASS  sdc          21 of 21 items passed, 1507 s
   PASS  rtl          7 of 7 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 1871 s
   PASS  gatesim      24 of 24 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  mutants      2 of 2 items passed, 2457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       8 of 8 items passed, 493 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61529 die_area_um2=68836 core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4127e+05 power_mw=87.734 period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83295 exceptions=16 excepted_endpoints=3020 max_delays_ns=10.8
   SIGNOFF PASS ascoli_rnnt_1250_m1: 31 passed; not applicable: antenna, levels, record

IR drop at the slow corner, from each configuration's report:

.. list-table::
   :header-rows: 1

   * - configuration
     - VDD
     - VSS
   * - ``ascoli_rnnt_m1`` (1.1 GHz)
     - 1.566% (9.87 mV)
     - 1.705% (10.7 mV)
   * - ``ascoli_rnnt_1250_m1`` (1.25 GHz)
     - 1.760% (11.1 mV)
     - 1.885% (11.9 mV)

Not run here: the base's two configurations, whose layout, netlist and views
this commit does not change (the base's final DEF is byte-equal to run
signoff-16's, SHA-256 ``dce2264e...``).
