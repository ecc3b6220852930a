Hold buffers
============

Route-3, the layout that signed off in runs signoff-3 and signoff-4, holds
4,863 hold buffers, about 5% of its cells. ``make hold-report`` follows each
one through the gates that it feeds to the registers, macros and ports whose
hold it mends, and groups them. A buffer that serves pins of two groups is
counted as mixed.

.. code-block:: text

   hold buffers: 4863 (instances named hold*)
   buffers by the group of the pins they delay:
     sram         315
     scan        4198
     crossing       0
     register     338
     port           0
     mixed         12
   delayed pins by group:
     sram         136
     scan        3025
     crossing       0
     register     455

The crossings need none, because their first stages have no hold check. The
registers are mostly the encoder skid registers behind the ``enc_*`` inputs,
whose budget allows a minimum delay of 0, and the gather registers that
capture the weight macros' read data, which leaves early because the macro
clocks lead the registers.

Cause of the scan group
-----------------------

Scan inputs take 86% of the buffers. Each chain hop is a wire from one
flop's QN to the next flop's SI, so its hold slack is the clock-to-QN delay
less the SI hold time (6.3 ps at FF), the 8 ps uncertainty and the clock
skew between the two flops. The database of route-3 was saved just before
the repair after the clock tree and timed at FF with placement parasitics
and scan enable free:

.. code-block:: text

   internal SI endpoints under 10 ps: 2321, mean slack 2.9,
     mean skew (capture-launch) 0.9 ps, 1506 with capture later
   endpoints that would meet the 10 ps margin with no skew: 215

Skew is not the cause, since the chains are stitched by location and most
hops share a leaf. The hops' own slack lies between 0 and 10 ps, and the
flow's repair then buffers every hop under its hold margin (10 ps). The
repair after global routing does it again for the hops that the new
parasitics move under the margin: it found only 4 endpoints below zero but
inserted 1,437 buffers.

One alternative
---------------

Run route-4 lowered the hold margin of the repairs after the clock tree and
after global routing from 10 to 5 ps, the margin that the repair on routed
wires already keeps, from the same placed database (place-7). Figures are
the flow's own on extracted wires, which agreed with sign-off within 0.4 ps
for route-3.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (margin 10)
     - route-4 (margin 5)
   * - hold endpoints repaired after the tree
     - 2,385
     - 1,352
   * - buffers inserted after the tree
     - 3,426
     - 3,092
   * - buffers inserted after global routing
     - 1,437
     - 1,701
   * - hold buffers in the final layout
     - 4,863
     - 4,793
   * - of them on scan inputs
     - 4,198
     - 4,093
   * - setup WNS, SS (ps)
     - +55.0
     - +49.4
   * - hold WNS, FF (ps)
     - +8.5
     - +7.2

The lower margin saved 70 buffers (1.4%), because the repair after global
routing made up most of what the first repair left, and it cost 5.6 ps of
setup and 1.3 ps of hold. Route-3's margin of 10 ps is kept, and route-3
repeats exactly from the committed flow (its final DEF was rebuilt and
compared). Both runs hold hold at or above zero at FF with the 8 ps
uncertainty.

The buffer count follows from the hop's own slack, which the 8 ps hold
uncertainty of the specification and the SI hold time set. A flop with its
own scan output, or a chain that runs through a delay on every hop, would
change it, and neither is tried here. Route-4's sign-off figures were not
measured.
