Record run signoff-17: metal change 1
=====================================

Run signoff-17 is ``make -j 4 signoff SIGNOFF_FLAGS=--record RUN_NAME=signoff-17 SIGNOFF_JOBS=6
THREADS=8 VIEW_THREADS=4`` on a clean clone of commit ``b0a1902``. Its build folder started from a copy
of the base's build of run signoff-16 (the base's stages were found up to date by content), and built
metal change 1 afresh: the stage gave the same DEF as run m1-layout-1 (SHA-256 ``b50e29dc...``). The
make target runs the four configurations in two waves of two, the change's first.

The first wave ended with both change configurations **SIGNOFF PASS** (31 checks passed each; antenna,
levels and record N/A) and wrote their figures to runs/signoff.csv, which this record commits. No
result of the second wave, the base's two configurations again, was kept: the machine was replaced
before its end, and every report of the run was lost with the build folder, so the base's recorded
figures stay those of run signoff-16. The report excerpts below are the figures that the command wrote
to runs/signoff.csv and the per-check counts read from the two reports before they were lost; the
release run's report excerpts are committed with it.

Metal change 1, both grades
---------------------------

.. code-block:: text

   ascoli_rnnt_m1 (1.1 GHz) and ascoli_rnnt_1250_m1 (1.25 GHz): SIGNOFF PASS, 31 passed
     frozen 18 of 18, lvs, equiv, rtl, parasitics 3 of 3, slack 36 of 36, bench 16 of 16,
     faults 8 of 8, mutants, coverage, drc, goals 9 of 9 (1.1 GHz) and 13 of 13 (1.25 GHz),
     rebuilt 10 of 10; N/A: antenna, levels, record (figures written, not compared)

   figure                 ascoli_rnnt_m1   ascoli_rnnt_1250_m1   base (signoff-16), 1.1 / 1.25 GHz
   period_ns              0.909            0.8                   0.909 / 0.8
   setup_slack_ns         0.13844          0.03274               0.13844 / 0.03274
   hold_slack_ns          0.008516         0.008516              0.008516
   power_mw               77.699           87.7332               77.6964 / 87.7302
   bench cycles           1817 / 534       1817 / 534            1817 / 534
   synth_cells            61529            61529                 61718
   cell_area_um2          12596            12596                 12596
   wire_length_um         641263           641263                640276
   timed_endpoints        83295            83295                 83283
   excepted_endpoints     3020             3020                  3016

synth_cells of the change configurations counts the resynthesized patched RTL, which the change's
netlist is proved equal to; the change's layout keeps the base's 72,667 placed standard cells, with 39
spares rewired (runs/m1.rst). The wire length grows by 987 um, the change's branches and new nets.
