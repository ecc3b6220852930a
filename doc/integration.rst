=============================
Ascoli-RNNT integration notes
=============================

Ascoli-RNNT is one flat ASAP7 hard macro, ``ascoli_rnnt``. The
NPU abuts its west edge and streams encoder frames into it, and the chip's
fabric and DMA reach it from the north. You provide two asynchronous clocks,
two resets and a power grid that connects to the block's supply pins on M9.
The ports and registers are specified in *Ascoli-RNNT interface*, and the
engine, floorplan and power grid in *Ascoli-RNNT specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Functional mode
     - Shift mode
     - Ports timed on it
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - ``enc_*``, ``sym_*``, ``scan_in[6:0]``, ``scan_out[6:0]``
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - ``ahb_*``, ``hresetn``, ``scan_in[7]``, ``scan_out[7]``

The two clocks need no phase or frequency relation, because every crossing
inside the block is synchronized. If the chip derives either clock by
division, you must bring the divided clock itself, or a clock in phase with
it, to the pin, because the ports are timed against the clock at the block's
own registers. Both clocks must run while their resets are asserted.

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. Shift mode is
described in *Ascoli-RNNT specification*, section Test.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Timing
     - Requirement
   * - ``rst_n``
     - asynchronous, active low
     - Low for at least 3 ``clk`` edges. The block synchronizes both
       edges, and its own path from the pin is bounded to one ``clk``
       period.
   * - ``hresetn``
     - synchronous to ``hclk``, active low
     - Low for at least one rising ``hclk`` edge and released on an
       ``hclk`` edge, with the AHB-Lite input budget.

Either reset can be asserted alone, and the other domain keeps running. At
power-up you bring the block up as follows.

1. Start ``clk`` and ``hclk``, and assert ``rst_n`` and ``hresetn``.
2. Hold them for the lengths above, then release them in either order.
3. Poll STATUS until CORE_RESET reads 0. Until it does, weight accesses and
   writes to CTRL, LIMIT and SCALE_* get ERROR.
4. Load the weights, eight words per row, and write LIMIT and SCALE_*.
5. Write CTRL = 1. The engine computes its start state and then waits for
   the first frame.

The NPU can send frames as soon as ``enc_ready`` rises. Up to 16 frames are
held before START and decoded after it.

After a core reset alone, the engine is disabled and software must write
CTRL = 1 again. After a fabric reset alone, decoding goes on, but LIMIT and
SCALE_* read their reset values, so software must write them again before the
next START. The windows in ``hclk`` cycles around each reset are given in
*Ascoli-RNNT interface*, section Reset windows.

Streams
=======

Both streams are valid/ready handshakes on ``clk``, and their formats are
given in *Ascoli-RNNT interface*. The NPU and the DMA can hold off for any
number of cycles. The words and their order do not depend on the timing of
either stream, because the engine stalls while it waits.

A core reset lowers ``enc_ready`` and ``sym_valid`` on a ``clk`` edge, so
the neighbours never see them change between edges. Beats that the block has
taken are discarded with its frame buffer, and words that the DMA has taken
are valid. After the reset the block drops beats until one arrives with
``enc_first``, so the NPU must start its next utterance with a marked first
frame. The DMA sees no end-of-utterance word for the utterance that the reset
cut.

Ports and budgets
=================

Each budget is the delay that the logic outside the block may take, counted
from the mean arrival of the port's clock at the block's registers on that
port. The block has the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Edge
     - Ports
     - Clock
     - Outside delay, in and out
   * - West
     - ``enc_valid``, ``enc_ready``, ``enc_data``, ``enc_first``,
       ``enc_last``
     - ``clk``
     - 365 ps (40%)
   * - North
     - ``sym_valid``, ``sym_ready``, ``sym_data``, ``sym_last``
     - ``clk``
     - 500 ps (55%)
   * - North
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps (50%)
   * - North
     - ``hclk``
     -
     -
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     -
     - scan ports 40% of their clock's period
   * - East
     - none (weight macros)
     -
     -

The constraints assume that every input, clocks included, is driven by a
BUFx4_ASAP7_75t_L and that every output drives 5 fF. The encoder pins are
spread evenly over the middle of the west edge in bit order from the bottom,
``enc_data[0]`` to ``enc_data[127]``, then ``enc_valid``, ``enc_ready``,
``enc_first``, ``enc_last`` and ``enc_data[128]`` to ``enc_data[255]``, so
that the NPU can abut in the same order. The north and south pins are placed
by the layout flow within their edges, and their positions come with the LEF.

Power
=====

The supply pins VDD and VSS are on M9, where the block's straps run. Signal
routing inside the block uses M1 to M7.

The block is signed off against the specification's static IR-drop limit of
3% per rail, measured from its own M9 pins. In the chip this drop adds to that
of the chip's grid up to the pins, so it counts against the chip's 3% budget
for the same rail. Until a share is agreed, the block takes the whole 3% at
its own level, and you must leave room for its drop in the budget of the
chip's grid. The block's own drop is 1.79% (12.5 mV) on each rail in run
signoff-3, an estimate because the SRAMs are counted at their stated power.

Keep-out for the process-monitor site
=====================================

The block leaves a 25 x 25 um square free for the die's process-monitor and
thermal-sensor site, centred at 40% of the block's width and 55% of its
height. It has no cells and no rails, and the block routes nothing on M1 to
M4 over it. The block's own signals may cross it on M5 to M7, and its straps
on M8 and M9. In the signed-off layout the square spans x 120.25 to
145.25 um and y 101.58 to 126.58 um of the 331.87 x 207.42 um block.

The LEF leaves the square open on M1 to M4 and on the implant layers LVTN and
LVTP, and obstructs the rest of the block on those layers. M5 to M9 are
obstructed over the whole block, the square included. You can therefore place
the site's cells in the square and wire them to each other on M1 to M4. The
abstract takes the square from the layout's own routing obstructions, and its
script stops if the square has no placement blockage of the same size or if a
cell of the block overlaps it.

Note that the square is closed on all four sides below M5 and covered above,
so no net of the site can leave it through the abstract. In run
parent-trial-1 a net from a cell in the square to a pin of the parent failed
global routing for that reason. How the site's signals and supply reach the
rest of the chip is an open item.

Hand-off views
==============

``make views`` builds the views into ``build/views`` from the routed layout
in ``build/final``. Every view says in its header which script made it, from
which run and commit. You name the run with ``RUN_NAME`` on the make command
line (``local`` if you don't). GDS has no comments, so ``build/views/MANIFEST``
holds the run, the commit and the SHA-256 of every view and of the final DEF
and database.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Content
   * - LEF
     - ``ascoli_rnnt.lef``
     - Outline, pins and obstructions. The pins lie on the edges given under
       Ports and budgets, and the keep-out is open below M5.
   * - Liberty
     - ``ascoli_rnnt_slow.lib``, ``ascoli_rnnt_typical.lib``,
       ``ascoli_rnnt_fast.lib``
     - Functional mode at the slow (SS, 0.63 V, 100 C), typical (TT) and
       fast (FF) corner, each written in a session of its own from
       constraints without the port driver
   * - Netlist
     - ``ascoli_rnnt.v``
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - ``ascoli_rnnt.spef``
     - Parasitics of the routed block, as the layout flow extracted them
   * - SDC
     - ``func_slow.sdc`` to ``shift_fast.sdc``
     - Plain constraints, one file for each mode and corner
   * - GDS
     - ``ascoli_rnnt.gds``
     - Layout of the routed block

The setup and hold arcs of the Liberty views already hold the block's 5%
OCV. Their clock-to-output arcs are nominal, so you time them with the 5%
derates of your own level, as you do any cell. ``make parent-trial`` reads
the views as a stand-in parent would, and run parent-trial-1 found the port
slacks through the Liberty views within 6 ps of the block's own timing in
the layout tool.

Plain constraints
-----------------

The project's constraints count each port delay from the mean clock arrival
at the block's registers. They take that arrival from ``at_mean_arrival``,
a procedure of the sign-off command, which names the register nearest the
mean as the reference pin of every port delay. Your tools don't have it, so
the handed-off files give each delay as a plain number against the clock at
the block's own clock port. The arrival differs between corners, so each file serves one mode
at one corner, and you read the file of the corner that you time.

The numbers are measured in a session of OpenROAD, the timer of the sign-off
command, on the routed DEF with the handed-off SPEF and the corner's
libraries. The session reads the project's constraints, takes the reference
register of each clock from them, measures its clock arrival with the 5%
derates, and writes the constraints back with that arrival in place of the
reference pin. The timer reads a reference pin as the table shows, at inputs
and outputs alike and without a reconvergence credit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Delay
     - Plain number
   * - Input, ``-max``
     - Budget plus the late arrival of the reference register
   * - Input, ``-min``
     - Early arrival of the reference register
   * - Output, ``-max``
     - Budget less the late arrival
   * - Output, ``-min``
     - Early arrival, negated

Each file names its reference registers and their arrivals in its header.
The shift files have the same arrivals as the functional ones.

.. list-table:: Reference arrivals in run parent-trial-1 (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` early
     - ``clk`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 237.04
     - 279.78
     - 157.91
     - 183.41
   * - typical
     - 180.37
     - 208.07
     - 119.43
     - 138.37
   * - fast
     - 145.97
     - 170.36
     - 97.65
     - 112.87

At the slow corner, for example, ``enc_valid`` gets an input delay of
644.78 ps (-max) and 237.04 ps (-min), and ``sym_valid`` an output delay of
220.22 ps (-max) and -237.04 ps (-min).

The sessions read a run-time copy of the kit's sequential libraries without
the condition on the clock gate's clock arcs. With the condition, OpenSTA
passes no clock through a gate whose test enable is held at 1, so in shift
mode the gated registers drop out of the timing and of the mean arrival (5
of the 8 scan inputs and 5 of the 8 scan outputs went untimed). You need the
same change to time shift mode with these files.

``make check-plain-sdc`` reads each plain file in OpenSTA with the handed-off
netlist and SPEF and without the sign-off command's procedures. It fails on
any warning, if ``at_mean_arrival`` is defined, or if a port's setup or hold
slack or an output's arrival differs by more than 2 ps from the project's
constraints. In run parent-trial-1 the largest difference over the 983
figures of each of the six files was 0.001 ps.

The numbers rest on the parasitics of the layout flow, while the sign-off
command extracts its own. With its parasitics the same session picks the
reference registers that sign-off picks, up to 2 ps later, and reproduces
sign-off's output slacks exactly at the slow corner. With the handed-off SPEF the output slacks
are within 15 ps of sign-off's at the slow corner (``ahb_hrdata[0]`` has the
largest difference) and within 7 ps at the fast one.

Open items
==========

- Only a stand-in parent has read the views (run parent-trial-1). It had no
  power grid and did not time shift mode, for which there is no Liberty view.
- Timing of the SRAM macros rests on a typical-only model, so every figure
  that depends on it is an estimate.
- The share of the chip's 3% IR-drop budget that the block may take is not
  agreed.
- The keep-out is closed below M5 and covered by the block above, so the
  site's signals and supply cannot leave the square through the abstract. A
  way out, such as tracks kept free on M5 and above or a corridor below M5 to
  an edge, has not been settled.
- The reset windows are figures from a simulation of the host interface
  alone at the functional clock periods, not bounds for other periods.
- ``ahb_hburst`` and ``ahb_hprot`` are not read, and you can tie them off.
