Metal change 1 routed around the keep-out: runs m1-keepout-1, m1-layout-2 and m1-views-2
==========================================================================================

The keep-out of the monitor site must hold no cells and no routing below M5.
The base's final stage deletes the routing obstructions over the keep-out and
the corridor before it writes the DEF, and the metal-only stage read that
DEF. Its router therefore saw the keep-out, which holds no cells, rows or
rails, as the emptiest area of M2 to M4 on the die, and the checks of the
keep-out read only the base's layout. The sign-off configurations of the
change hold V4 and above to the base and judge DRC on the block alone, where
a wire in the keep-out is legal, so nothing reported it.

Run m1-keepout-1: the wiring check on release 2.1's change
----------------------------------------------------------

``make m1-layout`` with the stage's scripts of commit ``9f035fa``, which are
release 2.1's, rebuilt the change's DEF byte-equal to the one that release 2.1's views were
built from (SHA-256 ``b50e29dc...``, run m1-views-1). The keep-out wiring
check on that DEF, and the abstract step of commit ``6a6cb51`` on its
database with the base's obstructions added, both run by hand, read:

.. code-block:: text

   check_keepout_wires: keep-out [120.25, 101.58, 145.25, 126.58] um in build/m1/layout/ascoli_rnnt.def
   check_keepout_wires: 557113 wire segments on M1 to M4 read
   check_keepout_wires: FAIL 25 shapes in the keep-out or the corridor: ['_018684_ M4 in the keep-out',
     '_018684_ M3 in the keep-out', '_018684_ M3 in the keep-out', '_018684_ via VIA34 in the keep-out',
     '_062062_ M4 in the keep-out']
   [ERROR FLW-0916] 7 nets have wiring below M5 in the keep-out: _018684_ _062062_ clknet_leaf_2__022052_
     m1_snapshot_qn m1_stalled_qn net436 net963

The 25 shapes belong to seven of the change's nets: four shapes each on
``_018684_``, ``_062062_``, ``clknet_leaf_2__022052_`` (the clock branch of
``spare_g39_ff0``), ``net436``, ``m1_snapshot_qn`` and ``m1_stalled_qn``,
and one M2 wire of ``net963``. They lie on M2 to M4 and V2 and V3 only.
The base's own layout passes the same check.

Run m1-layout-2: the stage with the base's obstructions
-------------------------------------------------------

The stage now lists the base's seven routing obstructions from its final
database (``flow/m1_obstructions.tcl``) and puts them back in the cut
database before global routing (``flow/m1_route.tcl``): the keep-out on M1
to M4, the corridor's foot on M5 and M6, and the corridor on M7. Every other
step is as before, and so are the cells, the cuts and the landings.

.. code-block:: text

   m1 stage: 143 connections, 39 spares used, 15 cells of the base with a pin moved
   m1 obstructions: listed 7 routing obstructions of build/final/ascoli_rnnt.odb
   m1 route: 31 temporary nets and 39 new nets to route on M2 to M4
   m1 route: 7 routing obstructions of the base in place
   m1 splice: 31 branches merged into 29 nets of the base, 39 new nets, 986 wire elements added
     on M1 V1 M2 V2 M3 V3 M4, 33 landing wires split at their joins; every touched and new net is one
     connected piece
   m1 check: the router's check over the whole die: 0 violations
   check_keepout_wires: 557152 wire segments on M1 to M4 read
   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, none on M7 in the corridor
     and none on M5 or M6 where it crosses the keep-out

.. list-table::
   :header-rows: 1

   * - figure
     - m1-layout-1
     - m1-layout-2
   * - wire elements added by the change
     - 901
     - 986
   * - shapes below M5 in the keep-out
     - 25, on 7 nets
     - 0
   * - router violations over the whole die
     - 0
     - 0
   * - final netlist
     - SHA-256 ``de5cd18b...``
     - the same
   * - abstract
     - equal to the base's
     - equal to the base's

The nets that crossed the keep-out now detour around it. By the splice's
report, which counts the shapes added to each net by layer, ``_062062_``
grows from 32 to 65 shapes, ``net963`` from 47 to 97, ``m1_stalled_qn`` from
43 to 67 and ``m1_snapshot_qn`` from 39 to 55. A few nets beside them take
other tracks, and two get shorter (``m1_status_sel_far`` from 96 to 80,
``m1_stalled_sel_n`` from 23 to 15). The changed DEF has SHA-256 ``1b176be1...``.

Checks on the change's layout
-----------------------------

``make signoff`` now runs on the change what it runs on the base. On
m1-layout-2 (commit ``6a6cb51``):

.. code-block:: text

   check_keepout_wires: PASS no wire or via below M5 inside the keep-out, ...
   check_floorplan: 3 used spare flops from build/m1/layout/spares_used.txt belong on the chains
   check_floorplan: all passed
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/rtl/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/synth/simulation.log)
   reset xcheck: PASS (simulator exit 0, log build/m1/reset_xcheck/final/simulation.log)
   bench netlist: PASS (2 of 2 tests)     (the change's synthesized netlist)
   bench netlist: PASS (2 of 2 tests)     (the change's final netlist)

The floorplan check first failed on the change's database with
``chains_cover_flops`` (19,421 of 19,418 scan flops on the chains, three
spares on a chain), because it expected every spare flop off the chains.
The three spare flops that the change uses join chains by design, so the
check now reads the change's list of used spares and requires exactly those
on the chains.

Each check was seen failing on a bad input (``make m1-check-keepout-bad``):

.. code-block:: text

   plant keep-out wire: net planted_keepout_wire on M3 at x = 132.732 um, y = 113.080 to 115.080 um
   m1 check keep-out bad: wiring check failed as it must: check_keepout_wires: FAIL 1 shapes in the
     keep-out or the corridor: ['planted_keepout_wire M3 in the keep-out']
   m1 check keep-out bad: abstract step failed as it must: [ERROR FLW-0916] 1 nets have wiring below M5
     in the keep-out: planted_keepout_wire
   m1 check keep-out bad: floorplan check failed as it must:
   FAIL keepout_routing_blockage_M1: blockage over the keep-out
   ...
   FAIL corridor_routing_blockage_M6: blockage over 139.25 101.58 144.25 126.58 um
   m1 check keep-out bad: PASS, all three checks fail on their bad inputs

The floorplan check's bad input is the database that the stage writes,
before the base's obstructions are added back. It judges the obstructions,
supply shapes, cells and rows of the keep-out, not signal wires, which the
wiring check and the abstract step judge.

Run m1-views-2
--------------

``make m1-update-views RUN_NAME=m1-views-2`` at commit ``6a6cb51`` rebuilt
views-m1/. The abstract is unchanged. The Liberty views and the plain
constraints move by under a picosecond, since the clock branch of
``spare_g39_ff0`` and the change's ``hclk`` nets take other tracks (the
``clk`` reference register's late arrival at the slow corner goes from
297.56 to 297.27 ps, the ``hclk`` one's from 172.82 to 172.85 ps). The base's
views, rebuilt by the same run with the new abstract step, equal views/.
