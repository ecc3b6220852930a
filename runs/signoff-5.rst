Sign-off run signoff-5
======================

Run signoff-5 is ``make signoff`` from a clean checkout of commit
``af3df4f``, with the locked limits copied in and the outline frozen. It
rebuilt synthesis, the layout with the monitor corridor (route-5) and the
hand-off views, and ran the project's own checks, which all passed:

.. code-block:: text

   check plain sdc: PASS build/views/func_slow.sdc        (and the five other files)
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/reset_xcheck/rtl/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/reset_xcheck/netlist/simulation.log)
   PASS outline_die: die 0.000 0.000 331.869 207.418 um (68835.6 um2), frozen 0 0 331.869 207.418
   PASS corridor_routing_blockage_M7: blockage over 139.25 101.58 144.25 207.42 um
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the
     corridor and none on M5 or M6 where it crosses the keep-out

The make target then called the sign-off command with ``--release --record``,
which it refuses in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the sign-off command ran on that same build with ``--record`` alone
(``signoff run signoff/ascoli_rnnt.toml -j 8 --record``), in 38 minutes:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=77794 die_area_um2=68836
     core_area_um2=66070 cell_area_um2=14337 wire_length_um=7.3213e+05 power_mw=97.702 period_ns=0.909
     setup_slack_ns=0.052114 hold_slack_ns=0.009767 timed_endpoints=83781 exceptions=16
     excepted_endpoints=2992 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (route-3)
     - signoff-5 (route-5)
   * - setup slack, SS
     - +60.1 ps
     - +52.1 ps
   * - hold slack, FF
     - +8.1 ps
     - +9.8 ps
   * - shift mode setup, SS
     - +5.3 ns
     - +5.32 ns
   * - port skew
     - 13.7 ps
     - 16.1 ps
   * - clock skew, latency, slew
     - 31.8 ps, 260 ps, 23.7 ps
     - 33.5 ps, 258 ps, 25.2 ps
   * - power
     - 105.1 mW (TT)
     - 97.7 mW (SS)
   * - IR drop
     - 1.79% (12.5 mV of 0.7 V, TT)
     - 2.38% (15.0 mV of 0.63 V, SS)
   * - cell area, wire length
     - 14,360 um2, 728,558 um
     - 14,337 um2, 732,134 um
   * - DRC markers judged, LVS
     - 0, clean
     - 0, clean
   * - mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

Power and IR drop are now judged at SS, where the targets stand, so their
figures are not comparable with signoff-3's. At SS the route-3 layout read
97.9 mW and 11.1 mV (1.77%) in a power and IR run of its own. The worst drop
of route-5 sits at the dead end of the rails that the keep-out cuts, just
west of its top corner, where placement put a clock leaf buffer about 17 to
20 um from the nearest via stacks. The corridor changed the placement
(place-8 reads +8.7 ps of setup where place-7 read +24.1 ps), and the flow's
final setup slack fell from +55.0 to +46.5 ps.

Not checked or estimated, as the report says: the SRAM paths, power and IR
drop rest on typical-only views and stated macro power; the DRC deck ran on
143 of the die's 714 windows; LVS traced metal to the pins without device
extraction; 303 of 61,834 compare points of the RTL check rest on 20,000
random cycles rather than a proof; the surviving mutant is the status request
of ``cdc_send`` (runs mutants-4).
