Record run signoff-13
=====================

Run signoff-13 is ``make -j 4 signoff RUN_NAME=signoff-13 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``26ba306``, with its own build folder. It
rebuilt synthesis, the layout at 0.8 ns, the hand-off views and the project's own checks, and then ran
both configurations side by side on the one build, each with ``--record``. Two earlier starts of the same
run stopped before the sign-off command: the first when make ran the flow's detailed routing and fill
stages side by side (fixed in ``a73610f``), the second when the scan flush and the reset X check found
no cell models for the SLVT cells of the final netlist (fixed in ``26ba306``).

The build equals run route-11's: the synthesized netlist, the floorplan and placed DEFs are
byte-equal, and the committed views of commit ``05a1002`` passed the rebuilt check (10 of 10 in both
configurations).

Own checks
----------

.. code-block:: text

   reset xcheck: PASS    (RTL and final netlist, 285 output checks, 0 unknown)
   scan flush: PASS      (19,418 flops on eight chains, all chains passed)
   check_floorplan: all passed   (final layout: 5.9% of 72,088 cells SLVT, limit 28%;
                                  0 registers, clock gates or clock drivers off LVT among 1,889)
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor
   check plain sdc: PASS (all 12 files of both grades, largest difference 0.004 ps)
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of
                   views/release-1.0/ascoli_rnnt.lef (417 pins, 11 layers)

Sign-off, 1.1 GHz (``signoff/ascoli_rnnt.toml``), about 93 minutes
------------------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6365 % (at most 3), 10.3 mV at clkbuf_0__021813_ (197.748, 100.17)
           drop/VSS: 1.4133 % (at most 3), 8.9 mV at clkbuf_leaf_15__021814_ (166.428, 92.88)
   PASS  mutants      2 of 2 items passed   (29 of 30 caught, 20 of 20 in control)
   PASS  goals        5 of 5 items passed   (power at most 81 mW among them)
   PASS  faults       5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12530 wire_length_um=6.5038e+05 power_mw=78.48
            period_ns=0.909 setup_slack_ns=0.14337 hold_slack_ns=0.007622 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off, 1.25 GHz (``signoff/ascoli_rnnt_1250.toml``), about 94 minutes
------------------------------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.8411 % (at most 3), 11.6 mV at clkbuf_0__021813_ (197.748, 100.17)
           drop/VSS: 1.5952 % (at most 3), 10.1 mV at clkbuf_leaf_15__021814_ (166.428, 92.88)
   PASS  coverage     5 of 5 items passed   (98.9% of lines, 99.3% of branches by the design's bench)
   PASS  mutants      2 of 2 items passed   (29 of 30 caught, 20 of 20 in control)
   PASS  goals        9 of 9 items passed   (1,858 and 546 cycles, 92 mW, 66,000 cells, 13,600 um2)
   PASS  faults       5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12530 wire_length_um=6.5038e+05 power_mw=88.61
            period_ns=0.8 setup_slack_ns=0.037674 hold_slack_ns=0.007622 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt_1250: 30 passed; not applicable: frozen, antenna, levels, record

Other figures of the 1.25 GHz run: clock latency 296.6 ps at SS, clock skew 28.8 ps (3.6% of the
period), clock slew 24.7 ps, port skew 13.2 ps, shift setup +5.40 ns at SS, power 88.61 mW (clock 5.69,
sequential 8.88, combinational 3.90, macros 70.14; leakage 2.41 of the total), 72,096 placed cells.
The five planted faults were caught in both configurations: the gate on the free clock and the
enables without the core reset by the gate and reset assertions, the penalty's floor removed in the
saturation run, the index-0 select on five bits in the first stall run, and the core copy left out of
the reset by the configuration copy's reset assertion in the ahb run.

This run recorded the figures (commit ``3850159``). The release run with the release bars, which the
command refuses together with ``--record``, was not made in this work.
