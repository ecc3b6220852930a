Sign-off run signoff-8
======================

Run signoff-8 is ``make signoff RUN_NAME=signoff-8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in the working tree of commit ``09acdd6``, on the
layout of route-9 (release 1.1) and the views of run views-4. It ended
**SIGNOFF PASS** in 44 minutes, with 30 checks passed and signoff/pending and
tb/pending empty, and wrote the record of figures (``runs/signoff.csv``).

The project's own checks passed first:

.. code-block:: text

   check plain sdc: PASS build/views/func_slow.sdc        (and the five other files)
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef
   scan flush: chain 7, 931 flops, 1773 bits compared, 0 wrong   (0 wrong on each of the eight chains)
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   reset xcheck: PASS    (RTL and final netlist)
   check_floorplan: all passed

The sign-off command's verdict and figures:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  rtl          7 of 7 items passed, 1558 s
           note: not a full proof: 303 of 60580 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   PASS  faults       2 of 2 items passed
           interval_gate_free_clock: caught by bench:run/test=stalls,seed=1: Assertion failed in
             ascoli_rnnt_tb.dut.u_seq_ctrl.u_gate_symbol_interval.group_closed_in_stall
           reset_out_of_gate_enables: caught by bench:run/test=core_reset: Assertion failed in
             ascoli_rnnt_tb.dut.u_seq_ctrl.reset_clears_counters
   PASS  ir           2 of 2 items passed
           drop/VDD 1.9773 % (at most 3), 12.5 mV at clkbuf_leaf_0__021719_ (117.558, 121.23)
           drop/VSS 2.5459 % (at most 3), 16 mV at u_stall_gen.stall_lane_q[3]$_DFF_P_ (118.989, 120.96)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 143 of the die's 714 windows
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=60632 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12381 wire_length_um=6.3309e+05 power_mw=77.316
            period_ns=0.909 setup_slack_ns=0.075041 hold_slack_ns=0.006398
   SIGNOFF PASS ascoli_rnnt: 30 passed; not applicable: frozen, antenna, levels, record

Release 1.1 against release 1.0
-------------------------------

=================================== ============== ==============
Figure                              signoff-6 (1.0) signoff-8 (1.1)
=================================== ============== ==============
synthesized standard cells          77,794         60,632
placed standard cells               88,802         71,479
cell area                           14,337 um2     12,381 um2
power at SS                         97.7 mW        77.3 mW
of it clock                         9.9 mW         4.2 mW
of it sequential                    22.4 mW        7.9 mW
of it combinational                 3.6 mW         3.4 mW
of it macros                        61.8 mW        61.8 mW
internal, switching, leakage        52.8, 8.6,     36.4, 4.7,
                                    2.3 mW         2.2 mW
setup slack, func, SS               +52.1 ps       +75.0 ps
hold slack, func, FF                +9.8 ps        +6.4 ps
setup slack, shift, SS              +5.30 ns       +5.38 ns
clock latency, SS                   258 ps         282 ps
clock skew                          33.5 ps        43.6 ps
port skew                           16.1 ps        24.2 ps
clock slew                          25.2 ps        28.1 ps
IR drop at SS, VSS                  2.38%          2.55% (16.0 mV)
IR drop at SS, VDD                  2.07%          1.98% (12.5 mV)
coverage, lines and branches        98.9%, 99.3%   98.8%, 99.2%
mutants                             29 of 30,      29 of 30,
                                    20 of 20       20 of 20
=================================== ============== ==============

The worst setup path at SS now runs from the ``sym_ready`` port, with its
500 ps input budget, into the symbol output register (+75.0 ps), and the
requantizer's scale register through its multiplier follows at +76.4 ps.
The gating check timed every gate's enable. The worst enable is the symbol
output register's gate, from ``sym_ready`` (+161.1 ps), then the encoder
skid's gates from ``enc_valid`` (+192.2 ps) and, from a register, the logit
unit's argmax gate (+219.7 ps). The eight region gates' enables, which
release 1.0 clocked about 200 ps ahead of their stall copies, have +515 ps
or more. The worst hold at FF, +6.4 ps, is the host row's write data into a
weight macro, which now comes from ``host_port.wt_wdata`` straight to the
macro's 50 ps hold.

The stall runs on the synthesized and final netlists, from three random
starts and from all ones, read PERF_SYMBOL 1,817 and PERF_BLANK 534 after
their stalls, the same as on the RTL, and pass bit-exact.

The mutant set follows the RTL. Against mutants-5, this set has one mutant
that the command proved equivalent and the status request (survivor 6),
which stays a survivor as in release 1.0.

The figures of power, IR drop and every path into or out of a macro rest on
the SRAMs' typical-only timing views and stated power, and are estimates.
