Release run signoff-14
======================

Run signoff-14 is ``make -j 4 signoff RUN_NAME=signoff-14 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``4c19db4``, with its own empty build folder. It
rebuilt synthesis, the layout at 0.8 ns, the hand-off views and the project's own checks in 14 minutes,
and then ran both configurations side by side on the one build, each with ``--release``, in 87 minutes.
Both ended **SIGNOFF PASS**, and the record check compared every recorded figure with run signoff-13's
record (17 of 17 in each).

The build equals those of runs route-11 and signoff-13: the synthesized netlist (SHA-256
``134d9441fccd...``), the final DEF (``78f334e699ad...``) and the final netlist (``e90348c4c29e...``)
are byte-equal, and every view but the GDS equals the committed ones. The GDS differs only in the dates
of its records; views/MANIFEST gives the checksums of this build.

Own checks
----------

.. code-block:: text

   reset xcheck: PASS    (RTL and final netlist, 285 output checks each, 0 with an unknown value)
   scan flush: PASS      (19,418 of 19,418 scan flops on eight chains, all chains passed)
   check_floorplan: all passed   (5.9% of 72,088 cells SLVT, limit 28%; 0 registers, clock gates or
                                  clock drivers off LVT among 1,889)
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor
   check plain sdc: PASS (all 12 files of both grades)
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of
                   views/release-1.0/ascoli_rnnt.lef

The stall bench on the netlists (``make stall-netlist``) came after this commit. It passed on the same
netlists in run stall-netlist-1 (runs/stall-benches.rst).

Sign-off, 1.1 GHz (``signoff/ascoli_rnnt.toml``), 87 minutes
------------------------------------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.6365 % (at most 3), 10.3 mV at clkbuf_0__021813_ (197.748, 100.17)
           drop/VSS: 1.4133 % (at most 3), 8.9 mV at clkbuf_leaf_15__021814_ (166.428, 92.88)
   PASS  coverage     5 of 5 items passed   (lines 98.896 %, 2061 of 2084; branches 99.305 %, 1428 of 1438)
   PASS  bench        16 of 16 items passed (the runs took 76 s in all)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 caught, 20 of 20 in control)
   PASS  goals        5 of 5 items passed   (power_mw: 78.48, at most 81)
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12530 wire_length_um=6.5038e+05 power_mw=78.48
            period_ns=0.909 setup_slack_ns=0.14337 hold_slack_ns=0.007622 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt: 31 passed; not applicable: frozen, antenna, levels

Sign-off, 1.25 GHz (``signoff/ascoli_rnnt_1250.toml``), 87 minutes
------------------------------------------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.8411 % (at most 3), 11.6 mV at clkbuf_0__021813_ (197.748, 100.17)
           drop/VSS: 1.5952 % (at most 3), 10.1 mV at clkbuf_leaf_15__021814_ (166.428, 92.88)
   PASS  coverage     5 of 5 items passed   (lines 98.896 %, branches 99.305 %)
   PASS  bench        16 of 16 items passed (the runs took 75 s in all)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30 caught, 20 of 20 in control)
   PASS  goals        9 of 9 items passed   (1817 of at most 1858 and 534 of at most 546 cycles,
                                             88.61 of at most 92 mW, 61718 of at most 66000 cells,
                                             12530 of at most 13600 um2)
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12530 wire_length_um=6.5038e+05 power_mw=88.61
            period_ns=0.8 setup_slack_ns=0.037674 hold_slack_ns=0.007622 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt_1250: 31 passed; not applicable: frozen, antenna, levels

At a release the coverage check reads the design's bench alone, and the stall bench, an extra bench,
does not count; the figures equal signoff-13's, in which it counted. Both configurations report the
same survivor as before (rtl/cdc_send.v:32, the status request of the host port dropped a cycle early)
and the bench's 75 to 76 s against the command's advice of 40 s. The faults check notes that the
project is over 3 GB, so its copies of the project lack 76 built files of over 1 MB; every fault was
still caught. The design rule check ran the deck on 143 of the die's 714 windows and left 90,433 markers in 14 rules that the kit's
stock blocks break too unjudged, as the command does.

Release 2.0 is this run's commit, ``4c19db4``.
