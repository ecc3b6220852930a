Run trial-1: synthesis and placement at 0.8 ns with SLVT
========================================================

Run trial-1 synthesized and placed the rolled-in release 1.2 sources (``cf13f7d``) at the 1.25 GHz grade
(800 ps, 24 ps of setup uncertainty, port budgets of 365, 500 and 1,250 ps), on release 1.1's floorplan.
Synthesis and the layout repairs could use SLVT data cells. Every flop, clock gate, tap and tie cell is
LVT. Setup is read at SS with 5% OCV, hold at FF, both with ideal clocks, scan flops and clock gates in.
The clock tree, routing and sign-off were not run.

Commands
--------

Each command ran with ``THREADS=8`` in a clean build folder, with ``CLOCK_GRADE`` at its default of 1250.

.. code-block:: text

   make place          synthesis, floorplan, placement, placed timing report
   make equiv          placed netlist against the RTL
   make cell-report    cells by unit and class
   make check-floorplan

The placed database was then read by path class in a session of the layout tool. The session loads both
corners with the LVT and SLVT libraries, reads ``constraints/func.sdc`` and ``flow/parasitics.tcl``, and
runs ``estimate_parasitics -placement``. For each class it takes the worst path to each endpoint
(``find_timing_paths -endpoint_path_count 1``) and counts the SLVT share among the combinational cells on
those paths. Two further sessions ran the setup repair on copies of the placed database, with the flow's
barred cells, then ``detailed_placement`` and the same reading:

.. code-block:: text

   repair_timing -setup -setup_margin 0 -verbose
   repair_timing -setup -setup_margin 42 -verbose

The margin of 42 ps is the 32 ps between the ``sym_ready`` path of the LVT-only placement at 0.909 ns
before any repair (+107.1 ps, see below) and the same path at release 1.1's sign-off (+75.0 ps), plus
the 10 ps that the routed flow keeps in hand.

For reference, the sources of ``cf13f7d`` were also placed unchanged (LVT only) at both grades in copies
of the repository, and read and repaired the same way.

Settings
--------

============================ ============================================= ==============================
Stage                        Setting                                       File
============================ ============================================= ==============================
synthesis                    SS libraries of LVT and SLVT, SLVT flops and  ``tools/synth.tcl``,
                             clock gates barred                            ``tools/synth_report.tcl``
equivalence, cell report     SLVT libraries added to the slow libraries    ``tools/tools.mk`` and the
                                                                           equivalence job file
layout libraries             ``ASAP7_USE_VT = LVT SLVT``                   ``flow/config.mk``
layout barred cells          ``SDFH*_SL`` added                            ``flow/flow.mk``
scan replacement             LVT twin for every flop                       ``flow/scan_replace.tcl``
placement picture            SLVT LEF read                                 ``flow/picture.tcl``
============================ ============================================= ==============================

Placement density stays at 0.62. Global placement ended at an overflow of 0.10 and its routing estimate
put the top 1% of bins at the target, so nothing read here calls for another density.

The floorplan step runs a setup repair with threshold swaps before the flow sets its barred cells, and the
first run of trial-1 came out of it with 58 SLVT flops, which the scan replacement kept as SLVT scan
flops. Two of them were still SLVT after placement. The scan replacement now takes the LVT twin of every
flop, and the placed database has no SLVT flop or clock gate.

Cells and area
--------------

Cells are standard cells without taps, ties and macros. Area is their area.

========================== ======== ======= ========= ===========
Netlist                    Cells    SLVT    Share     Area (um2)
========================== ======== ======= ========= ===========
synthesized                61,718   5,602   9.1%      10,044
placed (flow)              65,122   312     0.5%      11,752
repaired at 0 ps margin    65,004   3,683   5.7%      11,841
repaired at 42 ps margin   65,304   5,531   8.5%      11,888
========================== ======== ======= ========= ===========

The synthesized netlist holds 61,727 cells with the nine macros, against 66,000 allowed. The LVT-only
synthesis of the same sources gave 60,863 cells at 0.909 ns and 62,672 at 0.8 ns. The cell report
passed (every one of 61,727 cells matched, 19,418 flops, 337 clock gates). Equivalence of the placed
netlist with the RTL passed.

Placed timing of the flow
-------------------------

The flow's placed timing report reads:

.. code-block:: text

   Design area 35880 um^2 54% utilization.
   worst slack max -203.20
   tns max -150280.57

1,456 endpoints fail. The first run of trial-1, whose only difference was the 58 SLVT flops, read
+31.57 ps and no failing endpoint, the same in two runs from clean build folders. The placement stage
has no setup repair of its own, and its placed timing is what the timing-driven global placement's
second sizing pass leaves. In this run that pass undid most of the floorplan's sizing (the cell area
fell by 1.2%), and the worst path is now a chain of x1 LVT cells with slews up to 160 ps. The setup
repair on a copy took 16 s and brought every class back, so the placed figure says more about that pass
than about the netlist. Until placement ends with a setup repair, the flow's placed slack cannot be
compared from run to run.

Timing by path class
--------------------

Slacks are the worst of each class, in ps. Failing counts endpoints. The SLVT share is that of the
combinational cells on the worst paths of the class.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - placed
     - failing
     - SLVT
     - repaired, 0 ps
     - SLVT
     - repaired, 42 ps
     - SLVT
   * - ``sym_ready`` to the symbol egress
     - 43
     - +12.8
     - 0
     - 0.0%
     - +69.4
     - 8.9%
     - +82.4
     - 39.5%
   * - requantizer scale multiplier (``low_q``, ``high_q``, ``product_q``)
     - 512
     - -203.2
     - 247
     - 0.0%
     - +51.8
     - 33.8%
     - +77.5
     - 41.0%
   * - logit stage 1 with the penalty compare, and the logit store
     - 2,090
     - -141.3
     - 21
     - 0.0%
     - +66.3
     - 17.4%
     - +88.6
     - 23.9%
   * - MAC lanes (product, accumulator, capture, flags)
     - 2,911
     - -181.5
     - 1,015
     - 0.0%
     - +42.7
     - 11.3%
     - +69.1
     - 16.3%
   * - bank select from the eight weight macros
     - 1,536
     - +74.4
     - 0
     - 1.5%
     - +224.8
     - 1.1%
     - +267.3
     - 0.4%
   * - broadcast operands (select, ``op_group*_q``, lane ``operand_q``)
     - 313
     - +20.1
     - 0
     - 0.4%
     - +100.5
     - 2.5%
     - +151.6
     - 7.9%
   * - from the stall register and its copies
     - 209
     - +72.8
     - 0
     - 0.9%
     - +148.6
     - 4.9%
     - +190.0
     - 9.6%
   * - clock gate enables
     - 338
     - +120.0
     - 0
     - 0.2%
     - +143.7
     - 4.7%
     - +180.2
     - 6.8%
   * - setup into the weight macros
     - 2,128
     - -18.6
     - 6
     - 32.4%
     - +140.7
     - 3.8%
     - +203.9
     - 7.6%
   * - hold into the weight macros, FF
     - 2,128
     - -3.4
     - 48
     - 30.4%
     - -3.4
     - 2.0%
     - -3.4
     - 5.0%
   * - hold into the frame buffer, FF
     - 264
     - -15.7
     - 221
     - 0.0%
     - -15.7
     - 0.0%
     - -15.7
     - 0.3%
   * - every setup endpoint
     - 5,410
     - -203.2
     - 1,456
     - 0.1%
     - +42.7
     - 15.6%
     - +69.1
     - 21.0%

The worst paths of the classes that fail in the flow's placement:

================================ ======================================================================
Class                            Worst path
================================ ======================================================================
requantizer scale multiplier     ``u_requant.unit[0].u_unit.acc_q[0]`` to ``u_requant.unit[0].u_unit.low_q[38]``
MAC lanes                        ``u_mac_array.group[1].first_b_q`` to ``u_mac_array.lane[9].u_lane.acc_q[21]``
logit stage 1                    ``u_requant.rq_quad[0]`` to ``u_logit_unit.low_value[5]``
setup into the weight macros     ``u_enc_ingress.frame_ready_q`` to ``u_weight_store.port[1].sram.macro/addr_in[3]``
hold into the weight macros      ``u_weight_store.port[0].read_addr_q[1]`` to ``u_weight_store.port[0].sram.macro/addr_in[1]``
hold into the frame buffer       ``u_enc_ingress.skid_q[306]`` to ``u_enc_ingress.sram.macro/wd_in[48]``
================================ ======================================================================

After the repair, the worst path of each setup class is ``sym_ready`` to ``u_sym_egress.out_q[13]``,
``u_requant.unit[0].u_unit.acc_q[2]`` to ``high_q[15]``, ``u_requant.rq_quad[0]`` to
``u_logit_unit.low_value[11]`` and ``u_mac_array.group[1].first_b_q`` to
``u_mac_array.lane[15].u_lane.acc_q[20]``. The ``sym_ready`` path at +69.4 ps runs through an SLVT input
buffer, two SLVT AND gates and an SLVT inverter that drives 33 loads, then three LVT cells into
``out_q``.

Before and after
----------------

The same reading after the setup repair at 0 ps margin, for the sources placed LVT-only at 0.909 and
0.8 ns and for trial-1. Release 1.1's sign-off figures are those of run signoff-8.

=================================== =========== =========== =========== ==============
Class                               LVT 909 ps  LVT 800 ps  trial-1     1.1 sign-off
                                                            800 ps      909 ps
=================================== =========== =========== =========== ==============
``sym_ready``                       +112.3      +48.0       +69.4       +75.0
requantizer scale multiplier        +61.5       +32.0       +51.8       +76.4
logit stage 1                       +140.7      +60.1       +66.3       not read
MAC lanes                           +78.7       +47.7       +42.7       +75.0 or more
every setup endpoint                +61.5       +32.0       +42.7       +75.0
hold into the weight macros, FF     -2.9        -6.5        -3.4        +6.4 after
                                                                        the tree
=================================== =========== =========== =========== ==============

Against the LVT-only placement at 0.909 ns, repaired, release 1.1's sign-off read 37.3 ps less on
``sym_ready`` and 14.9 ps more on the requantizer. Applied to trial-1, ``sym_ready`` would sign off at
about +32 ps at 0 ps margin and +45 ps at 42 ps, and the requantizer at about +67 ps. These estimates
rest on one pairing of a placement with a sign-off, made on release 1.1's netlist rather than this one.

The budget of release 2.0 took 106 ps from each known path's 1.1 GHz sign-off slack, and so put
``sym_ready`` at -31 ps and the requantizer at -30 ps. Resynthesis at 0.8 ns shortens both paths before
any SLVT: the LVT-only placement at 0.8 ns already meets on every class after the repair. SLVT then adds
21 ps to ``sym_ready`` and 20 ps to the requantizer at that stage. The MAC lanes read 5 ps less, within
the 40 ps by which runs place-1 to place-3 varied on nearly the same RTL.

Decisions
---------

No class needs an RTL cut on this evidence. The threshold swap and sizing close every setup class at
placement with 42.7 ps or more to spare, at 5.7% SLVT, and the repair at 42 ps margin keeps 69 ps at
8.5%, far below the 28% limit.

- ``sym_ready``: closes by Vt and sizing. It keeps the thinnest estimated margin at sign-off, about
  32 ps. After the 42 ps repair, 66 of the 159 ps of cell delay on its worst path are still LVT, which
  leaves about 10 ps for further swaps. If the first routed sign-off reads it below zero, the RTL cut is
  a skid buffer ahead of ``out_q``, so that ``sym_ready`` reaches only a register and a select.
- Requantizer scale multiplier: closes by Vt and sizing.
- Logit stage 1 with the penalty compare: closes by Vt and sizing.
- MAC lanes: close by Vt and sizing. They are the worst class after the repair, from the per-group
  first-row flag into the accumulators, as at 0.909 ns.
- Bank select, broadcast operands, stall and clock gate enables: close with more than 100 ps and little
  SLVT.
- Setup into the weight macros: closes.
- Hold into the weight macros at FF: -3.4 ps on 45 to 48 endpoints with ideal clocks, no worse than the
  LVT-only placements (-2.9 and -6.5 ps). The worst endpoint is ``read_addr_q`` through the address
  select (an inverter and an AO32, both LVT) into a macro's address pin, with no SLVT cell on it. The
  30.4% SLVT on these paths before the repair is on the inverters and buffers of the host write data,
  which fans out to all eight macros (261 of 262 SLVT cells end at ``wd_in``). The repair took the share
  down to 2.0%. Hold is repaired after the clock tree, as in release 1.1.

The cut that stands ready for ``sym_ready``
-------------------------------------------

An RTL version of the symbol egress in which ``sym_ready`` reaches only a register and a select was
written and run beside this trial, and is not in the repository, since no class needs it. It keeps four
words: a queue of three 33-bit entries that shifts toward the output register, and a registered take
(``take_q``) that moves the queue, its count and the almost-full flag one cycle after a handshake, while
``sym_ready`` selects only the next value of ``out_q``, ``sym_valid_q`` and ``take_q``. The output
register's gate opens whenever the queue holds a word. All twelve runs of the locked testbench passed on
it with the workload's figures unchanged (1,817 and 534 cycles), and synthesis at 0.8 ns estimated the
worst ``sym_ready`` slack at -1 ps against -141 ps for the released egress, both before sizing and
without wires. It adds a cycle of latency from a push into an empty FIFO to ``sym_valid``, leaves
``sym_data`` unknown until the first word, and can stall the engine for two more cycles when a push meets
a take with two words held. A first version with a circular ring and late pointers also passed, but
synthesis merged its head select into the ``sym_ready`` select and the path got worse (-209 ps).

The routed layout (run route-10) and its sign-off (run signoff-12) met setup on ``sym_ready`` without it,
so it was not taken.

Not read and not run
--------------------

- The clock tree, routing, extraction and the sign-off command were not run. Every slack here is a
  placement estimate with ideal clocks.
- The tree builder picks its buffers from every library that it is given, and the flow names none. The
  tree has not yet been shown to stay LVT.
- Hold at FF was read with ideal clocks only, and hold buffers were not counted by threshold.
- Leakage and power by threshold, scan shift timing and the IR drop were not read.
- Equivalence was run on the flow's placed netlist only. The repaired copies, in which the repair rebuilt
  260 and 348 cones of logic, were not checked.
- The testbench did not run on the new netlists.
- Paths into and out of the SRAM macros rest on their typical-only timing views, so those figures are
  estimates.
- The later flow stages still read only LVT views where they write the hand-off views, the plain
  constraints, the parent trial's floorplan and the layout change's picture, and have not run with SLVT
  cells.
