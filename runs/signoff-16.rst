Record run signoff-16: release 2.1's base
=========================================

Run signoff-16 built release 2.1's base on a clean clone of commit ``a8f445d`` with its own empty build
folder (``make -j 4 final views THREADS=8 VIEW_THREADS=4 RUN_NAME=signoff-16``), and its views were
committed as ``6cdeab8``. On the same clone, fast-forwarded to ``6cdeab8`` and clean, ``make -j 4 signoff
RUN_NAME=signoff-16 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 THREADS=8 VIEW_THREADS=4`` found the build up to
date, ran the project's own checks and then both configurations side by side, in about 100 minutes
while other runs shared the machine for its first 30. Both ended **SIGNOFF PASS** and wrote their
figures to runs/signoff.csv, which this record commits.

The synthesized netlist is byte-equal to release 2.0's (SHA-256 ``134d9441fccd...``). The final DEF
(``dce2264e9d0d...``) equals that of run base-4, which was built with 4 threads. The final netlist is
``83fccbe29fc8...``.

Own checks
----------

.. code-block:: text

   reset xcheck: PASS    (RTL and final netlist, 285 output checks each, 0 with an unknown value)
   scan flush: 19418 scan flops, each on one chain, and 122 spare scan flops outside the chains
   scan flush: PASS
   bench netlist: PASS (2 of 2 tests), on the synthesized and on the final netlist
   check plain sdc: PASS (all 12 files of both grades)
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of
                   views/release-1.0/ascoli_rnnt.lef
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor
   PASS slvt_share: 4.0% of 72667 cells SLVT (2911), limit 28%
   PASS registers_lvt: 0 registers, clock gates or clock drivers not LVT (1316 clock drivers read)
   PASS chains_cover_flops: 19418 of 19418 scan flops on the chains, 122 spare scan flops outside the
        chains, 0 spares on a chain
   PASS spare_share: 1377 spare cells in 61 groups, 1.89% of 72667 placed standard cells, at most 2%
   PASS spare_reach: worst 25.20 um from _068874_ (38.93 50.09) to spare_g08 (41.17 27.12) over 71290
        cells, at most 30 um
   PASS spare_clock_reach: worst 75.60 um (spare_g56_ff0 to u_logit_unit.logit_q[1628] CLK on
        clknet_leaf_2__021760_), median 3.41 um over 122 spare flops, reported only
   PASS spare_tie_layers: 122 tie nets, wired on M1 M2 M3 M4 V1 V2 V3, 0 shapes above M4 or V3,
        0 nets without wiring
   spare count: PASS, every stage holds the spares of place_gp (1377 spare cells, 122 flops,
                1255 gates, 122 tie cells, the same in all nine stage databases)

Sign-off, 1.1 GHz (``signoff/ascoli_rnnt.toml``)
-----------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.566 % (at most 3), 9.87 mV at clkbuf_leaf_4__021817_ (279.99, 88.83)
           drop/VSS: 1.7052 % (at most 3), 10.7 mV at _069113_ (165.402, 83.16)
   PASS  bench        16 of 16 items passed (the runs took 80 s in all)
   PASS  mutants      2 of 2 items passed   (survivor rtl/cdc_send.v:32, as before)
   PASS  goals        5 of 5 items passed   (power_mw: 77.696, at most 81)
   PASS  faults       5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=77.696
            period_ns=0.909 setup_slack_ns=0.13844 hold_slack_ns=0.008516 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off, 1.25 GHz (``signoff/ascoli_rnnt_1250.toml``)
-----------------------------------------------------

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.7595 % (at most 3), 11.1 mV at clkbuf_leaf_4__021817_ (279.99, 88.83)
           drop/VSS: 1.8851 % (at most 3), 11.9 mV at clkbuf_leaf_1__021817_ (211.788, 76.14)
   PASS  coverage     5 of 5 items passed   (lines 98.9%, branches 99.3%, the design's bench alone)
   PASS  bench        16 of 16 items passed (the runs took 85 s in all)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed   (143 of 714 windows; 89,387 markers in 15 rules that
                                             stock blocks break too, not judged)
   PASS  mutants      2 of 2 items passed   (96.7% of all, 100% in control; survivor rtl/cdc_send.v:32)
   PASS  goals        9 of 9 items passed   (1817 of at most 1858 and 534 of at most 546 cycles,
                                             87.73 of at most 92 mW, 61718 of at most 66000 cells,
                                             12596 of at most 13600 um2)
   PASS  faults       5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=61718 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12596 wire_length_um=6.4028e+05 power_mw=87.73
            period_ns=0.8 setup_slack_ns=0.03274 hold_slack_ns=0.008516 timed_endpoints=83283
   SIGNOFF PASS ascoli_rnnt_1250: 30 passed; not applicable: frozen, antenna, levels, record

The equivalence, RTL, LVS and structure checks read the netlists with the spares in them, and the
timing, clock, electrical and crossing checks passed with the spare flops' clock pins tied low; none of
them needed an entry of the configuration for the spares. The faults check notes that the project is
over 3 GB, so its copies lack 79 built files of over 1 MB; every fault was still caught.

Cost of the spares
------------------

Against release 2.0's release run signoff-14, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1 base
   * - setup slack at 0.8 ns and at 0.909 ns
     - +37.7 and +143.4 ps
     - +32.7 and +138.4 ps
   * - hold slack at FF
     - +7.6 ps
     - +8.5 ps
   * - hold buffers (``make hold-report``)
     - 4,688, all LVT
     - 4,104, all LVT
   * - global routing overflow after the incremental rounds
     - 20 tracks on 20 edges
     - 30 tracks on 29 edges
   * - detailed routing violations, DRC
     - 0; 0 judged markers
     - 0; 0 judged markers
   * - power at 1.25 GHz and at 1.1 GHz
     - 88.61 and 78.48 mW
     - 87.73 and 77.70 mW
   * - IR drop at 1.25 GHz, VDD and VSS
     - 1.84% and 1.60%
     - 1.76% and 1.89%
   * - IR drop at 1.1 GHz, VDD and VSS
     - 1.64% and 1.41%
     - 1.57% and 1.71%
   * - SLVT share
     - 5.9% of 72,088 cells
     - 4.0% of 72,667 cells (spares included)
   * - standard cell area
     - 12,530 um2
     - 12,596 um2
   * - setup endpoints under 50 ps at 0.8 ns (``make setup-by-unit``)
     - 51: lstm_cell 2, mac_array 4, requant 9, sym_egress 36
     - 153: lstm_cell 4, mac_array 18, requant 96, sym_egress 35

The base keeps 5 ps less setup slack, and three times as many endpoints lie within 50 ps, mostly in the
requantizer around the keep-out. Power is 0.9 mW lower, with 584 fewer hold buffers. The worst VSS
drop moved from a clock buffer east of the keep-out to the wall's west face at 1.1 GHz and to a channel
of the wall at 1.25 GHz, 0.29 points higher. The overflow figures are the layout tool's, from runs
route-11 and base-4.
