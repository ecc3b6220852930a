Release 2.1 base: runs base-1 to base-4
=======================================

These runs laid release 2.0's synthesized netlist out again with the spare
cell groups, at the 1.25 GHz grade, in release 2.0's floorplan (outline,
macro places, pins, keep-out, corridor, M8 and M9 grid and M3 feed pairs).
The RTL, model, testbench, cases, constraints and synthesis are release
2.0's, and the synthesized netlist is byte-equal to release 2.0's (SHA-256
``134d9441fccde5872d3f7970a65a427bf8c3d3f7fc6ad1b0629c6154dcb0f380`` in both
builds). Every run was ``make final`` with 8 threads (base-4 with 4), and the
figures are the layout tool's unless a line says otherwise. Release 2.0's
figures come from its release build (route-11, equal to signoff-14's).

base-1
------

The placement hook inserted 61 groups: 4 channels found, 7 groups dense in
SLVT cells, 1,377 spare cells and 122 tie cells. The placement hook's setup
check passed with 122 unclocked register pins, all spare flop clocks.
Placement, the tree and global routing ran as in release 2.0:

.. code-block:: text

   clock tree: setup +24.6 ps, hold +9.5 ps
   global route: setup +24.1 ps, overflow 20 tracks on 20 edges (release 2.0: +29.8 ps, 20 tracks)
   detailed route: 2 violations left after 64 iterations
     Short  net1182 net5889     (146.353, 142.164) - (146.363, 142.182) on M2
     Short  _049935_ net5812    (146.353, 146.448) - (146.363, 146.466) on M2

Both lie under the VDD strap of the M3 feed pair east of the keep-out (x =
145.977 to 146.283 um), among AO222 and FA cells whose pins can reach M3
only sideways on M2. The ECO stage was given the route's violations: routing
the four nets again left 2 violations, and routing again the 141 signal nets
with a pin within 1 um of them left 2 at the same places. The extractor then
refused the layout (RCX-0577).

base-2 and base-3
-----------------

Placement blockages over each feed pair, two sites wider on each side and
cut around the taps and end caps, were set before detailed placement and
removed before the fill. Detailed routing ended with 0 violations, and the
ECO stage found nothing to fix.

.. code-block:: text

   global route: setup +20.4 ps, overflow 20 tracks on 19 edges
   final: setup WNS +21.5 ps, hold WNS +9.2 ps
   hold buffers: 4,448, all LVT

The sign-off command's readers stopped on base-2's netlist, where each tie
net had the name of its tie cell (``Cannot add cell `\spare_g01_tiehigh'
because a signal with the same name was already created``). Base-3 named the
tie nets ``spare_gNN_tie_low`` and ``spare_gNN_tie_high`` and gave the same
layout figures.

Run signoff-15 ran both configurations on base-3's build with release
2.0's committed views, so ``rebuilt`` could not pass. A first attempt on
base-2 stopped at the netlist readers as above. On base-3, lock, size,
placement, structure, design, grid, lvs, equiv, parasitics, electrical,
corners, slack (36 of 36) and crossings passed in both, macros in the
1.25 GHz run and coverage, bench and rtl in the 1.1 GHz run, before the runs
were stopped to give the record run signoff-16 the cores.

base-4
------

The feed pair blockages were set before the first global placement, so that
the placer sees them.

.. code-block:: text

   placement: setup +8.2 ps at ideal clocks (base-3: -205.6 ps)
   clock tree: setup +22.8 ps, hold +9.9 ps
   global route: setup +22.3 ps, overflow 30 tracks on 29 edges, resolved by detailed routing
   detailed route: 0 violations
   ECO stage: nothing to fix
   final: setup WNS +26.9 ps, hold WNS +8.7 ps
   hold buffers: 4,104, all LVT (release 2.0: 4,688)

Setup endpoints under 50 ps at SS and 0.8 ns, by unit (``make
setup-by-unit``, OpenSTA on the final DEF and SPEF with the project's
constraints):

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0
     - base-3
     - base-4
   * - ``u_lstm_cell``
     - 2
     - 5
     - 4
   * - ``u_mac_array``
     - 4
     - 42
     - 18
   * - ``u_requant``
     - 9
     - 136
     - 96
   * - ``u_sym_egress``
     - 36
     - 36
     - 35
   * - all, worst slack
     - 51, +33.4 ps
     - 219, +21.1 ps
     - 153, +27.0 ps

The spares cost the base about 6 ps of setup slack against release 2.0. The
requantizer and the MAC array, which lie around the keep-out where four of
the seven dense groups stand, lost most. Their paths were not changed, and
no spare cell lies on a timed path.

Checks seen to fail
-------------------

``make check-floorplan-bad-spares`` removes the group nearest to the weight
wall's west face from a copy of the placed DEF and runs the floorplan check
on it. On base-3's placement, and again in CI on clean clones (run ci-3):

.. code-block:: text

   removing spare_g29 at 165.84 102.08, 1.80 um from the weight wall's west face (x 167.64 um, y 2.16 to 205.10 um)
   removed spare_g29: 24 instances and 2 tie nets
   FAIL spare_reach: worst 44.33 um from _085341_ (160.19 102.73) to spare_g23 (190.85 89.06) over 65145 cells, at most 30 um
   bad spares: the check failed on the spare reach, as it must

``make check-setup-fault`` leaves one design flop's clock pin open on the
placed database and runs the placement hook's checks:

.. code-block:: text

   setup check fault: left u_ahb_slave.addr_q\[10\]$_DFF_P_/CLK open
   [ERROR FLW-0941] open constraints: ... unclocked register pins other than the spare flops' clocks:
                    1 extra (u_ahb_slave.addr_q[10]$_DFF_P_/CLK), 0 spare clock pins not listed
   setup check fault: PASS, the hook stopped with FLW-0941 and named u_ahb_slave.addr_q\[10\]$_DFF_P_/CLK

On the tie nets, a copy of the routed DEF with one tie net moved onto M5 and
V4 and another stripped of its wiring failed the floorplan check's
``spare_tie_layers`` (2 shapes above M4 or V3, 1 net without wiring). On
release 2.0's layouts, which hold no spares, every spare line of the check
fails rather than being skipped.
