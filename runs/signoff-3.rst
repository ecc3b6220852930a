Whole sign-off run signoff-3
============================

Run signoff-3 is ``make signoff SIGNOFF_FLAGS=--record`` on commit
``accb7c6``: the RTL frozen at ``34fccf9``, the power grid with capped via
arrays, and the layout of route-3 rebuilt from the floorplan by content
checksums. It took 43 minutes at eight jobs and ended SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl           7 of 7 items passed
   PASS  crossings     5 of 5 items passed
   PASS  drc           6 of 6 items passed
   PASS  lvs           7 of 7 items passed
   PASS  ir            2 of 2 items passed
   PASS  goals         2 of 2 items passed
   SIGNOFF PASS ascoli_rnnt: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

Against signoff-2, the power grid's vias no longer break the deck, and the
fixes of ``34fccf9`` cleared the gate-level, RTL, crossing and structure
items:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup slack, SS (ps)
     - +48.4
     - +60.1
   * - hold slack, FF (ps)
     - +8.5
     - +8.1
   * - port skew (ps)
     - 15.3
     - 13.7
   * - IR drop (%)
     - 2.07
     - 1.79
   * - DRC markers judged
     - 54,485
     - 0
   * - global route overflow (tracks)
     - 194
     - 10
   * - synthesized cells
     - 78,553
     - 77,794
   * - verdict
     - FAIL
     - PASS

The project's own checks ran in the same ``make signoff``: the scan flush
passed on all eight chains of the final netlist (0 wrong bits), and the
four-state reset check found no unknown control output on the RTL or the
final netlist. The floorplan check on the placed layout and the keep-out
wiring check on the routed DEF were run afterwards on the same build and
passed.

The report notes what it leaves out: the SRAMs have typical timing views and
no power model beyond the stated 4 mW and 2 mW, so those paths, power and IR
drop are estimates; the DRC deck ran on 143 of 714 windows; LVS traces metal
to pins with no device extraction; 300 of 61,834 RTL compare points rest on
20,000 random cycles. The figures of this run are in runs/signoff.csv, which
later whole runs are compared against.

A second ``make signoff``, from a clean checkout of ``fcf4d27`` with an
empty build folder (run signoff-4), rebuilt everything from the RTL in 48
minutes at eight jobs and ended SIGNOFF PASS with 29 checks passed: every
figure equalled signoff-3's, and the record check held all 17 figures of
runs/signoff.csv. The scan flush and the reset check passed again in it.
