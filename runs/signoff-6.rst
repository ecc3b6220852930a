Release run signoff-6
=====================

Run signoff-6 is ``make signoff RUN_NAME=signoff-6 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``f919dff``, which
is release 1.0. It rebuilt synthesis, the layout, the hand-off views (their
manifest names ``run signoff-6, commit f919dffc6aa7``) and ran the project's
own checks before the sign-off command, in 63 minutes in all:

.. code-block:: text

   check plain sdc: PASS build/views/func_slow.sdc        (and the five other files)
   scan flush: chain 7, 931 flops, 1829 bits compared, 0 wrong
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   reset xcheck: 285 output checks, 0 with an unknown value      (RTL and final netlist)
   check_floorplan: all passed
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the
     corridor and none on M5 or M6 where it crosses the keep-out

The sign-off command applied the release bars, with signoff/pending empty,
and compared every recorded figure with the record that run signoff-5 wrote
from the same layout:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=77794 die_area_um2=68836
     core_area_um2=66070 cell_area_um2=14337 wire_length_um=7.3213e+05 power_mw=97.702 period_ns=0.909
     setup_slack_ns=0.052114 hold_slack_ns=0.009767 timed_endpoints=83781 exceptions=16
     excepted_endpoints=2992 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff-5's, so the flow rebuilt the same layout from the
committed files. CI (``make ci``) passed on the same commit in a clean clone
with an empty HOME, in 11 minutes 35 seconds.

The report's notes are those of signoff-5: the SRAM paths, power and IR drop
are estimates, the DRC deck ran on 143 of the die's 714 windows, LVS traced
metal without device extraction, 303 of 61,834 compare points of the RTL
check rest on random cycles, and the status-request mutant survives.
