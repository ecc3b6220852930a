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
     - 909 ps (1.1 GHz) or 800 ps (1.25 GHz)
     - 10 ns
     - ``enc_*``, ``sym_*``, ``scan_in[6:0]``, ``scan_out[6:0]``
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - ``ahb_*``, ``hresetn``, ``scan_in[7]``, ``scan_out[7]``

The block comes in two speed grades on one layout, which differ only in
``clk``: grade 1100 (909 ps, 27.3 ps of setup uncertainty) and grade 1250
(800 ps, 24 ps). Read the Liberty views and plain constraints of the grade
at which your chip runs the block; the abstract serves both. The port
budgets are the same in both grades (365 ps on the encoder stream, 500 ps on
the symbol stream, 1,250 ps on the AHB-Lite port), because the NPU's output
and the route to the DMA do not get faster with the block's clock. At
1.25 GHz your side keeps those budgets and the block takes the rest of the
shorter period: 411 ps for the encoder stream and 276 ps for the symbol
stream inside the block's edge.

The two clocks need no phase or frequency relation, because every crossing
inside the block is synchronized. If the chip derives either clock by
division, you must bring the divided clock itself, or a clock in phase with
it, to the pin, because the ports are timed against the clock at the block's
own registers. Both clocks must run while their resets are asserted. At
other times ``hclk`` may stop between AHB transfers, and the engine keeps
decoding, because every crossing is a level handshake that waits for the
other side.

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
   writes to CTRL, LIMIT, BLANK_PENALTY and SCALE_* get ERROR.
4. Load the weights, eight words per row, and write LIMIT, SCALE_* and
   BLANK_PENALTY (0 keeps release 1.1's decisions).
5. Write CTRL = 1. The engine computes its start state and then waits for
   the first frame.

The NPU can send frames as soon as ``enc_ready`` rises. Up to 16 frames are
held before START and decoded after it.

After a core reset alone, the engine is disabled and software must write
CTRL = 1 again. After a fabric reset alone, decoding goes on, but LIMIT,
BLANK_PENALTY and SCALE_* read their reset values, so software must write them
again before the next START.

.. list-table:: First access after each reset
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - First access
   * - ``rst_n`` alone
     - ``enc_ready`` can rise at the third or fourth ``clk`` edge after
       ``rst_n`` rises, and a beat can be taken at the next edge. On the
       fabric side, weight accesses and writes to CTRL, LIMIT, BLANK_PENALTY
       and SCALE_* get ERROR until STATUS.CORE_RESET reads 0, within 11 ``hclk`` cycles of the
       release, and are served normally within 17.
   * - ``hresetn`` alone
     - A transfer can start at the first ``hclk`` edge after ``hresetn``
       rises. Reads of CTRL, LIMIT, BLANK_PENALTY and SCALE_* are served
       after their one wait state, and other accesses wait without ERROR until the core has
       answered the fabric's reset notice, within 30 ``hclk`` cycles.
   * - Both, at power-up
     - Poll STATUS until CORE_RESET reads 0 before the first weight access
       or CTRL write.

The windows hold at both grades, 909 and 800 ps, with ``hclk`` at 2.5 ns.
*Ascoli-RNNT interface*, section Reset windows, gives them with the window
after ``rst_n`` falls and says how they were measured and counted. They are
not bounds for other clock periods.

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
that the NPU can abut in the same order. The north and south pins stand
where release 1.0's layout placed them, and their positions come with the
LEF. Release 1.1 has the same pins and openings as release 1.0, so it takes
1.0's place in your floorplan unchanged.

Test and scan
=============

The block has full scan. Every flop is a scan flop, and the chains are
stitched after placement, the registers of each clock gate together and by
location within them. Each stage drives the next scan input
from its inverted output, so a bit is inverted once at every stage, and
``make scan-flush`` prints the resulting polarity of each chain's output.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 18 18 46

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 2,630 to 2,639
     - ``scan_in[6:0]``, ``scan_out[6:0]``, south edge
   * - 7
     - ``hclk``
     - 931
     - ``scan_in[7]``, ``scan_out[7]``, south edge

The chain lengths are those that the floorplan check counted on the placed
layout of release 1.1 in run signoff-8, 19,370 flops in all. They depend on
the placement, and the flop count on the RTL.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and runs both
clocks at up to 100 MHz. ``scan_en`` opens the clock gates through their
test enable, and ``test_mode`` holds the core reset register clear, so the
chains shift whatever ``rst_n`` does. The shift mode's constraints time
every chain at 10 ns with 4 ns for the scan ports, and ``make scan-flush``
shifts a random pattern through all eight chains of the final netlist and
compares every bit. A capture cycle, with ``scan_en`` at 0, runs the
functional logic, which the functional mode times at its own periods. No
mode of the constraints times capture with ``test_mode`` at 1. In functional
mode you tie ``test_mode`` and ``scan_en`` to 0.

From release 2.1 the block also holds 122 spare scan flops
(``spare_gNN_ff0`` and ``ff1``). Their clock, scan enable and scan input are
tied low inside the block, so they are on no chain, and the scan flush and
the chain check count them apart. Metal change 1 puts the three that it uses
(``spare_g38_ff0``, ``spare_g39_ff0`` and ``spare_g39_ff1``) on chains, each
between two flops of its own clock leaf, so its chains hold 19,421 flops
against the base's 19,418, and patterns for it come from the change's netlist.

Power
=====

The supply pins VDD and VSS are on M9, where the block's straps run, twelve
strips of each rail, 1.6 um wide at a pitch of 26.8 um, over the height of
the core (y = 2.15 to 205.21 um). Signals inside the block are routed on M2
to M7.

The specification allows 3% of static IR drop on each rail at the slow
corner (0.63 V), where sign-off judges power and the drop, and the drops of
the block and of the chip's grid add. Release 2.1's base drops 1.76% on
VDD (11.1 mV) and 1.89% on VSS (11.9 mV) at 1.25 GHz, and 1.57% and 1.71%
at 1.1 GHz (run signoff-16), so at the faster grade the block takes 1.89%
of the budget and leaves 1.11% (7.0 mV) to the chip's grid up to the
block's pins. Release 2.0 dropped 1.84% and 1.60% (run signoff-14), release
1.1 2.55% (run signoff-8) and release 1.0 2.4% (run signoff-5); the last two
had their worst point at the dead end of the rails that the keep-out cuts,
just west of it. From release 2.0 a pair of M3 straps beside each edge of
the keep-out feeds those rails, and the base's worst points lie at clock
leaf buffers inside the weight wall (VDD at x = 280.0 um, y = 88.8 um in
the gap between the wall's rows; VSS at x = 211.8 um, y = 76.1 um in a
channel). The drop is measured from
the M9 pins with every pin strip held at the supply over its full length, so
your grid must reach each of the twelve strips of each rail along its length,
with straps or bumps no further apart than the block's strap pitch. A grid
that feeds the strips only at their ends adds drop inside the block that its
own figure does not hold. The figure is an estimate, because each weight
macro is counted at the stated 4 mW and the frame buffer at 2 mW.

Keep-out for the process-monitor site
=====================================

The block leaves a 25 x 25 um square free for the die's process-monitor and
thermal-sensor site, centred at 40% of the block's width and 55% of its
height, and a corridor from the square to the north edge through which the
site's signals and supply leave. The block has no cells and no rails in the
square, and its own wires cross it only on M5 to M7, outside the corridor,
and its straps on M9.

.. list-table:: Openings for the site, in block coordinates
   :header-rows: 1
   :widths: 24 40 36

   * - Opening
     - Box (um)
     - Layers free for the site
   * - Square
     - x 120.25 to 145.25, y 101.58 to 126.58
     - M1 to M4, and the implant layers
   * - Corridor foot, inside the square
     - x 139.25 to 144.25, y 101.58 to 126.58
     - M5 and M6
   * - Corridor
     - x 139.25 to 144.25, y 101.58 to 207.42 (north edge)
     - M7

You place the site's cells in the square and wire them there on M1 to M4.
Nets that leave the site climb to M7 in the corridor's foot, through M5 and
M6, and run north on M7 to the block's north edge, where your routing takes
them over. The corridor holds 78 M7 tracks. You must not route anything
else through the block: outside these openings every layer up to M9 is the
block's, and in the openings only the site's nets may run. The block's north
pins are on M5 and do not meet the corridor, and the nearest M9 strap pairs
lie at x 124.0 to 129.2 um and x 150.8 to 156.0 um, clear of it.

The LEF holds exactly these openings. The abstract takes them from the
layout's own routing obstructions, and its script stops if the square has no
placement blockage of the same size, if a cell of the block overlaps it, or
if an obstruction does not touch the square. ``make check-keepout`` shows on
the routed DEF that no wire or via of the block lies in an opening, and
``make parent-trial`` places four kit cells in the square of a stand-in
parent and routes one of their nets through the corridor to a pin on the
parent's north edge.

Spare cells
===========

From release 2.1 the block carries 61 groups of spare cells, 1,377 cells in
all, for metal-only changes after its base layers are made. Each group holds
two scan flops, NAND2, NOR2, AOI22, OAI22, XOR2, AO22, inverter and buffer
cells, and a tie-low and a tie-high cell that hold every spare input. The
groups stand on a staggered grid about 25 um apart, along the faces of the
weight macro wall, along the core's edges and two in each channel, so that no
placed standard cell of the block is more than 30 um from a group. *Ascoli-RNNT
specification*, section Spare cells, gives the mix, the grid and the rules.

The spares are in the netlist, the SPEF, the GDS and the Liberty views like
any other cell. Their outputs are open, so they load no net of the block and
add no timing arc at the ports, and a spare flop's clock is tied low, so it
draws no clock power. Leave them in when you read the netlist, since a later
metal-only change wires them up by name.

A metal-only change of the block alters its M1 to M4 and V1 to V3 only. Its
cells and their places, its abstract, its pins and pin order, its outline
and every layer from V4 up (the M8 and M9 grid and the supply pins, the
corridor's M7 tracks) stay as they are, so a parent takes it without a new
floorplan. Its Liberty views and plain constraints change with its timing,
and the views of each change come in a folder of their own.

Metal change 1's views are in ``views-m1/``, laid out as ``views/``: the
abstract, and for each grade the Liberty views of the three corners and the
plain constraints of each mode and corner. Its abstract has the base's pins,
obstructions and size, so a parent that takes the change reads the new
Liberty views and constraints and keeps its floorplan. The change's wiring,
like the base's, stays out of the keep-out below M5 and out of the
corridor's layers, so the monitor site may use M1 to M4 in the square as the
abstract opens it. The change's own
timing is in its hclk paths: the minimum period of ``hclk`` and the setup of
``hresetn`` grow, since REVISION's decode and the remap of its index sit
between the address registers and the read data, and every other arc moves
by a few picoseconds at most. ``make m1-views`` builds them from the change's
layout, and ``make m1-update-views`` copies them into ``views-m1/``.

Hand-off views
==============

``make views`` builds the views into ``build/views`` from the routed layout
in ``build/final``. Every view says in its header that it is generated and by
which script. The run and the commit that made the views stand only in
``build/views/MANIFEST``, with the SHA-256 of every view and of the final DEF
and database, so the views of one layout are the same in every build. You
name the run with ``RUN_NAME`` on the make command line (``local`` if you
don't).

The repository keeps the abstract, the Liberty views and plain constraint
files of each speed grade, and the manifest in ``views/``.
``make update-views`` copies a fresh build there, and the sign-off compares
each committed view with the one just built, Liberty figures within 1% or
0.5 ps and the other views token for token. The GDS, the SPEF and the netlist
are not committed. You get them from the release build, and their checksums
in ``views/MANIFEST`` identify them. ``make views`` rebuilds all three from a checkout of the release. The
GDS's checksum changes with every run of the final stage, even on the same
routed layout, because its library and structure records carry the date of
the run.

``views/release-1.0/ascoli_rnnt.lef`` is the abstract of release 1.0.
``make check-abstract`` compares the pins (names, direction, use, layers and
shapes), the outline and the obstruction of each layer in ``build/views``
with it, so a later release can take the place of 1.0 in your floorplan.
``make signoff`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Content
   * - LEF
     - ``ascoli_rnnt.lef``
     - Outline, pins and obstructions. The pins lie on the edges given under
       Ports and budgets, and the obstructions leave the openings for the
       monitor site. From release 2.0 some data cells are SLVT. Their implant
       layers are left out of the obstructions, since the LVT implant's
       obstruction covers the same area with the same opening, so the
       abstract stays that of release 1.0.
   * - Liberty
     - ``grade_1100/ascoli_rnnt_slow.lib`` to
       ``grade_1250/ascoli_rnnt_fast.lib``
     - Functional mode at the slow (SS, 0.63 V, 100 C), typical (TT) and
       fast (FF) corner, one file for each speed grade and corner. Each is
       written in a session of its own from constraints without the port
       driver.
   * - Netlist
     - ``ascoli_rnnt.v``
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - ``ascoli_rnnt.spef``
     - Parasitics of the routed block, as the layout flow extracted them
   * - SDC
     - ``grade_1100/func_slow.sdc`` to ``grade_1250/shift_fast.sdc``
     - Plain constraints, one file for each speed grade, mode and corner
   * - GDS
     - ``ascoli_rnnt.gds``
     - Layout of the routed block

One layout serves both speed grades. Where the chip runs ``clk`` at
1.1 GHz, you read the Liberty views and plain constraints in
``grade_1100/``, and where it runs it at 1.25 GHz, those in
``grade_1250/``. The abstract, the netlist, the SPEF and the GDS serve both
grades. The Liberty views of the two grades differ only in the minimum
period of ``clk``, which holds the grade's setup uncertainty and is 3.3 ps
longer at 1.1 GHz. Their arcs are measured from the clock edge and hold no
period.

The setup and hold arcs of the Liberty views already hold the block's 5%
OCV. Their clock-to-output arcs are nominal, so you time them with the 5%
derates of your own level, as you do any cell. ``make parent-trial`` reads
the views as a stand-in parent would. In run parent-trial-2, on the layout of
run route-5, the port slacks through the slow Liberty view came within 6.6 ps
of the block's own timing in the layout tool, and within 10.1 ps of the same
session in the sign-off command's timer, the view being the more pessimistic
there. Against the layout tool, the hold slack of an input came out up to
5.8 ps larger through the view (``ahb_haddr[15]``).

Plain constraints
-----------------

The project's constraints count each port delay from the mean clock arrival
at the block's registers. They take that arrival from ``at_mean_arrival``,
a procedure of the sign-off command, which names the register nearest the
mean as the reference pin of every port delay. Your tools don't have it, so
the handed-off files give each delay as a plain number against the clock at
the block's own clock port. The arrival differs between corners, so each
file serves one mode at one corner, and you read the file of the corner that
you time.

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

The files of the two grades have the same port budgets and reference
arrivals. They differ in the period and setup uncertainty of ``clk`` and in
the bounds that follow the period.

.. list-table:: Reference arrivals in run parent-trial-2 (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` early
     - ``clk`` late
     - ``hclk`` early
     - ``hclk`` late
   * - slow
     - 233.24
     - 276.60
     - 162.44
     - 187.79
   * - typical
     - 176.34
     - 206.62
     - 120.73
     - 139.13
   * - fast
     - 144.97
     - 166.94
     - 97.20
     - 111.82

At the slow corner, for example, ``enc_valid`` gets an input delay of
641.60 ps (-max) and 233.24 ps (-min), and ``sym_valid`` an output delay of
223.40 ps (-max) and -233.24 ps (-min).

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
constraints. In run parent-trial-2 the largest difference over the 983
figures of each of the six files was 0.001 ps.

The numbers rest on the parasitics of the layout flow, while the sign-off
command extracts its own. Run parent-trial-1, on the previous layout, found
the output slacks with the handed-off SPEF within 15 ps of sign-off's at the
slow corner and within 7 ps at the fast one, a difference that comes from
the extraction alone.

Estimates
=========

The SRAM macros have a typical timing view only and no power model beyond
the stated 4 mW and 2 mW. Timing of every path into or out of a macro, the
block's power and its IR drop therefore rest on those figures and are
estimates. The block's sign-off applies 10% derates to the macros' delays.
The reset windows above are measured figures, not bounds.

Open items
==========

- Only a stand-in parent has read the views (runs parent-trial-1 and
  parent-trial-2). It had no power grid and did not time shift mode, for
  which there is no Liberty view.
- The block takes 1.84% of the chip's 3% IR-drop budget at 1.25 GHz (run
  signoff-13), which leaves 1.16% to the chip's grid. The chip's grid has
  not been checked against it.
- The site's supply needs wide wires in the corridor, and its current was not
  stated, so the corridor's width was not checked against it.
- ``ahb_hburst`` and ``ahb_hprot`` are not read, and you can tie them off.
