Runs eco-stage-1 to eco-stage-7: the post-route ECO stage
==========================================================

The post-route ECO stage (``make eco``) runs between detailed routing and the
final stage. It reads the routed database and its parasitics at both
corners, applies an optional file of functional edits, swaps LVT data cells
on the paths under the setup margin to their SLVT twins, sizes cells where
the swap is not enough, puts delay buffers in front of endpoints under the
hold margin, places the new and sized cells with every other cell held,
routes the changed nets and times the result on extracted wires. A database
without a setup or hold miss, and without edits, is passed through as it is.

Every run started from release 1.1's routed final database (all LVT, signed
off at 1.1 GHz in run signoff-9), with its SPEF where a run names one. The
figures are the layout tool's, on extracted wires, setup at SS and hold at
FF, with the margins of the route stage's repairs (10 ps for setup and for
hold). The sign-off command was not run on any result.

.. list-table::
   :header-rows: 1

   * - run
     - clock grade
     - input
     - outcome
     - time
   * - eco-stage-1
     - 1250
     - database and SPEF
     - stopped at filler placement
     - 19 s
   * - eco-stage-2
     - 1250
     - database and SPEF
     - met, but 6,332 nets routed again
     - 29 s
   * - eco-stage-3
     - 1250
     - database and SPEF
     - met, 2 nets routed again
     - 30 s
   * - eco-stage-4
     - 1100
     - database alone
     - passed through unchanged
     - 14 s
   * - eco-stage-5
     - 1100
     - database, SPEF and a trial edit
     - edit placed and routed
     - 31 s
   * - eco-stage-6
     - 1100
     - as eco-stage-5, with VDD held
     - stopped on open supply pins, as it must
     - 16 s
   * - eco-stage-7
     - 1250
     - ``make final`` from the database
     - final stage through GDS, picture failed
     - 86 s

Times are wall clock on 4 threads, from the make call to its end.

eco-stage-1 and eco-stage-2
---------------------------

The first run swapped 2,508 cells and inserted one hold buffer, and then
stopped when the fillers were put back, because no filler was offered for
the SLVT implant. Only the LVT fillers of the start database were given, and
the gaps beside an SLVT cell need SLVT fillers. The stage now gives each
filler's SLVT twin as well.

The second run closed timing, but the routing session removed the wires of
all 6,332 nets of the swapped cells, and the router wired them again. The
layout was sound (no violation left), but an SLVT twin has the same
footprint and pins and needs no new wire. The stage now swaps before it
opens the routing session, and it counts the nets with new wires by
comparing each wire's length and entries with the start.

eco-stage-3: release 1.1 at 1.25 GHz
------------------------------------

At 0.8 ns the start database missed setup at 497 endpoints. The worst path
was the requantizer's scale multiplier, from
``u_requant.unit[0].u_unit.scale[3]`` to ``low_q[32]``, with four FAx1
carries. By unit:

=============== =================== ================
unit            failing endpoints   worst slack (ps)
=============== =================== ================
u_requant       175                 -35.0
u_sym_egress    36                  -32.0
u_lstm_cell     10                  -29.9
u_mac_array     269                 -23.6
u_logit_unit    7                   -20.9
=============== =================== ================

The ``u_sym_egress`` misses are the ``sym_ready`` path into the symbol output
register (-32.0 ps). Two rounds of
swaps closed every endpoint, and all but one reached the 10 ps margin::

   swap round 1: 908 endpoints under 10 ps, 2463 cells to SLVT, worst setup now 1.9 ps
   swap round 2: 34 endpoints under 10 ps, 45 cells to SLVT, worst setup now 9.3 ps
   sizing: 1 endpoints still under 10 ps
   hold round 1: 1 buffers, worst hold now 10.1 ps at FF, 12.7 ps at SS

Every cell on the path of ``u_sym_egress.almost_full_q`` (+9.3 ps) was SLVT
by then, and the sizing found no step worth its cost, so that endpoint stays
0.7 ps under the margin. The one hold buffer went in front of
``u_lstm_cell.index[7][1]/SI``, which had 9.1 ps at FF.

============================== =================== ======================
figure                         start               eco-stage-3
============================== =================== ======================
setup WNS at SS                -35.0 ps            +9.3 ps
setup TNS at SS                -5,122.6 ps         0
failing setup endpoints        497                 0
endpoints under the margin     908                 1
hold WNS at FF                 +9.1 ps             +10.1 ps
hold WNS at SS                 +12.7 ps            +12.7 ps
SLVT cells                     0 of 71,471         2,508 of 71,472 (3.5%)
cells added                                        1 delay buffer (BUFx2)
cells sized or moved                               0
nets with new wires                                2
routing violations                                 0
open supply pins               0                   0
============================== =================== ======================

A separate session on the result found the same slacks, 0 faults in the
wiring check, 0 violations in the layout tool's full DRC check, a legal
placement, no SLVT flop, clock gate or clock driver, and every supply pin
connected. A comparison of the two databases showed one added cell, no
removed or moved cell, 2,508 masters changed, each to its SLVT twin, and new
wires on ``_013566_`` and ``eco_hold12488`` alone. The fillers were placed
again and 2,080 of them are SLVT, which the share does not count.

So no setup miss remains on this database at 1.25 GHz in the layout tool's
timing, although it was not built for it.

eco-stage-4: release 1.1 at 1.1 GHz
-----------------------------------

With the 0.909 ns clock the database meets timing (+70.7 ps setup, +9.1 ps
hold), and the stage copied it::

   nothing to fix: the start database passes through unchanged

The output equals the input byte for byte. No SPEF was given, so the stage
extracted one, which equals the final stage's SPEF byte for byte.

eco-stage-5 and eco-stage-6: the edit file
------------------------------------------

A trial edit file, kept in the build folder, put a new BUFx4 in front of the
three loads of ``u_ahb_slave.ahb_hrdata[0]``, left it unplaced, and replaced
the first INVx1 on a signal net with an INVx3. The stage started the buffer
at the centre of its pins, placed 3 cells with every other cell held, added
a hold buffer as in eco-stage-3 and routed the 6 changed nets with no
violation (5 of them got new wires). Setup stayed at +70.7 ps.

eco-stage-6 added a hold on the VDD net to the same edits. The supply rule
was then skipped, and the stage stopped before routing, with no output
database::

   138302 supply pins are on no net

The count of routing violations was tried on a report of a router run that
was stopped early in a scratch session: it counted 29,854 ``violation
type:`` entries, the router's own figure.

eco-stage-7: route, ECO and final stage
---------------------------------------

``make final`` with the start database as the routed one ran the stage
(the same result as eco-stage-3, 33 s) and the final stage on its output.
The final report gave::

   [INFO FLW-0970] final setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps

The GDS merge took the LVT and SLVT cell layouts and found no orphan cell.
The flow's settings name LVT alone, so the run gave ``ASAP7_USE_VT="LVT
SLVT"`` on the command line. The picture failed::

   [WARNING ODB-0099] error: netlist component (_076585_) is not defined
   [ERROR ODB-0421] DEF parser returns an error!

The picture script reads the LVT cell LEF alone. A copy that also reads the
SLVT LEF drew the final layout.

Open
----

- The flow's settings, the picture, the views' Liberty lists, the plain
  constraints and the floorplan check read LVT cells alone. Each must take
  the SLVT cells before a layout with SLVT cells reaches them.
- The sizing step changed no cell in these runs, and the removal of a hold
  buffer that costs setup ran only in a scratch session.
- Neither sign-off timing nor power was read on the result. SLVT leakage
  and the FF hold of the swapped paths are for the sign-off run.
- The stage has not yet run on a routed database of release 2.0.
