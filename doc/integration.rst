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

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the routed block
   * - LEF
     - Outline, pins and one obstruction over the whole block on every
       layer, the keep-out included
   * - Liberty
     - One view for each corner: slow (SS, 0.63 V, 100 C), typical (TT) and
       fast (FF), each written in a session of its own from constraints
       without the port driver
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - One file for each mode, ``func`` and ``shift``

``make views`` builds them into ``build/views`` from the routed layout, and
``make final`` the GDS. They have not yet been read by a parent level.

Open items
==========

- The LEF's obstructions cover the keep-out on M1 to M4 as well, so a parent
  cannot yet reach the site through the abstract. The block itself routes
  nothing there below M5.
- No parent level has read the views yet.
- Timing of the SRAM macros rests on a typical-only model, so every figure
  that depends on it is an estimate.
- The share of the chip's 3% IR-drop budget that the block may take is not
  agreed.
- The block's wires on M5 to M7 and its straps on M8 and M9 can cross the
  keep-out. How the site's own signals and supply leave the square has not
  been settled.
- The reset windows are figures from a simulation of the host interface
  alone at the functional clock periods, not bounds for other periods.
- ``ahb_hburst`` and ``ahb_hprot`` are not read, and you can tie them off.
