Release run signoff-9
=====================

Run signoff-9 is ``make signoff RUN_NAME=signoff-9 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``eb56129``, which
is release 1.1. It rebuilt synthesis, the layout, the hand-off views (their
manifest names ``run signoff-9, commit eb561292df3e``) and ran the project's
own checks before the sign-off command, in 54 minutes in all:

.. code-block:: text

   check plain sdc: PASS build/views/func_slow.sdc        (and the five other files)
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef
   scan flush: chain 7, 931 flops, 1773 bits compared, 0 wrong   (0 wrong on each of the eight chains)
   scan flush: PASS (simulator exit 0, log build/scan_flush/simulation.log)
   reset xcheck: PASS    (RTL and final netlist)
   check_floorplan: all passed
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the
     corridor and none on M5 or M6 where it crosses the keep-out

The sign-off command applied the release bars, with signoff/pending empty
and no tb/pending, and ended:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=1817 bench_blank_cycles=534 synth_cells=60632 die_area_um2=68836
            core_area_um2=66070 cell_area_um2=12381 wire_length_um=6.3309e+05 power_mw=77.316
            period_ns=0.909 setup_slack_ns=0.075041 hold_slack_ns=0.006398 timed_endpoints=83089
            exceptions=16 excepted_endpoints=2952 max_delays_ns=10.909
   SIGNOFF PASS ascoli_rnnt: 31 passed; not applicable: frozen, antenna, levels

The clean checkout rebuilt the same synthesized netlist and the same final
DEF as run signoff-8 (equal SHA-256), and every figure equals signoff-8's.
The committed views equal the rebuilt ones. The GDS differs from
signoff-8's only in the dates of its records, and its checksum in
``views/MANIFEST`` is that of this run's GDS, the one handed over.

Run signoff-10 then ran the sign-off command with ``--record`` on this same
build, ``signoff run signoff/ascoli_rnnt.toml -j 8 --record --out
build/signoff-10``, in 50 minutes. It ended SIGNOFF PASS (30 checks passed,
the record written rather than compared) and wrote ``runs/signoff.csv``
from the release build. The file came out equal, byte for byte, to the one
that signoff-8 had written and commit ``eb56129`` holds.

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ascoli_rnnt: 30 passed; not applicable: frozen, antenna, levels, record
