Placement at 909 ps
===================

Placement runs at the full clock from the first synthesis on, with scan flops
swapped in after the floorplan, chains stitched after global placement and
the five region clock gates (eight once each lane group had its own) in the
netlist. Timing is the flow's report after detailed placement: slow corner,
5% OCV, 27.3 ps setup uncertainty, ideal clocks.

Runs place-1 to place-3 varied from -18.4 ps to +21.6 ps on nearly the same
RTL, so a single placement carries about 40 ps of noise. The worst paths
were in the lane: the 8x8 product into ``product_q`` and the 32-bit
saturating accumulate, and in the operand unit's 128-to-1 element select.

Run place-4 read -35.2 ps (TNS -83.9 ps). All three worst paths started at
a lane's ``operand_q`` and ended at ``product_q``:

.. code-block:: text

   Startpoint: u_mac_array.lane[24].u_lane.operand_q[5]
   Endpoint: u_mac_array.lane[24].u_lane.product_q[15]
     ... 13 FAx1 carry stages ...
   888.8   data arrival time
   -35.2   slack (VIOLATED)

Synthesis had mapped the multiplier into ripple chains of full adders. The
lane now forms Baugh-Wooley partial products, reduces them in a carry-save
tree and registers the sum and carry words at t+5. The accumulate stage adds
accumulator, sum and carry through a 3:2 compressor and one 33-bit adder,
with the same exact 32-bit saturation. The operand select index is decoded
into one-hot words a cycle early, and the select becomes a two-level AND-OR.
Latencies did not change.

.. list-table::
   :header-rows: 1

   * - path, unit synthesis at 909 ps
     - before (ps)
     - after (ps)
   * - operand and weight to product
     - -95.6
     - +380.1
   * - accumulate
     - -42.8
     - -65.5
   * - element select
     - +156.7
     - +304.4

The accumulate path reads worse in unit synthesis because the tool leaves its
high-fanout nets for layout to buffer. Placed, in run place-5, it is the
worst path at +17.2 ps (TNS 0), from the per-group first-row flag to the
accumulator:

.. code-block:: text

   Startpoint: u_mac_array.group[2].first_b_q
   Endpoint: u_mac_array.lane[21].u_lane.acc_q[28]
   worst slack max 17.19
   tns max 0.00

Place-5 is within the 5% (45 ps) that the trial netlist aims for. The margin
is thin for the clock tree and routing that follow, and the first-row flag's
fan-out of 256 accumulator bits is the next path to shorten.
