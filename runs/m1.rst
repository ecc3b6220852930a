Metal change 1, its RTL and testbench: run m1-bench-1
=====================================================

Release 2.1's metal change 1 adds STATUS[3] OUTPUT_STALLED and REVISION
(0x10028, reading 0x00002101). It is written as patches in eco/, which ``make
m1-sources`` applies without fuzz to copies of rtl/, model/ and tb/ in
build/m1/src; the base's sources and the locked testbench stay as they are.
The model reads no STATUS bit, so it has no patch. The RTL patch adds three
flops (the sticky bit on the free ``clk`` in ``host_port``, its bit 66 of
``link_status`` in the status snapshot group, and the fabric copy in the
AHB-Lite slave's status group) and the decode of REVISION beside STATUS. The
patched RTL synthesizes to 61,538 cells, 19,421 of them registers (``make
m1-synth``; the base: 61,718 and 19,418).

The layout change, its metal-only stage and its sign-off configurations are
not built yet.

Patched testbench
-----------------

The checks sit inside the bench's existing runs:

- ``stalls`` (both seeds): STATUS[3] is set once the symbol stream backs up,
  stays set after the stop, is clear after START before any word leaves, and
  is set again in the penalty decodes.
- ``workload``: STATUS[3] stays clear, since ``sym_ready`` never drops.
- ``core_reset``: the run holds the symbol stream until STATUS[3] is set and
  then applies the reset; every STATUS read during and after the reset shows
  bit 3 clear, and REVISION reads 0x2101 with OKAY during the reset and in
  the first cycle after it.
- ``fabric_reset`` and ``ahb``: REVISION and then STATUS are read right
  behind the first accesses after the reset and after a CTRL write; REVISION
  must wait for a fresh snapshot as STATUS does, and STATUS behind it must
  not wait again. A write to REVISION gets ERROR and leaves it unchanged, and
  0x10028 is off the unmapped list.

``signoff run --only lock,design,bench`` on the patched RTL and bench, with
scratch configurations that include each grade's locked limits, in about 5
minutes each, side by side:

.. code-block:: text

   1.25 GHz: lock PASS, design PASS, bench PASS 16 of 16, 1817 and 534 cycles
   1.1 GHz:  lock PASS, design PASS, bench PASS 16 of 16, 1817 and 534 cycles

The lock check compares the project's tb/, which the patch leaves as it is.

Planted faults
--------------

Each fault in eco/faults/ applies on top of the patched RTL. The patched
bench on the 1.25 GHz setup caught every one:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - the bit never set
     - ``stalls`` (both seeds), ``core_reset``
   * - START does not clear it
     - ``stalls`` (both seeds)
   * - a core reset does not clear it
     - ``core_reset``
   * - set on every stall, frame waits too
     - ``workload``, ``fabric_reset``
   * - not masked while the core is in reset
     - ``core_reset``
   * - REVISION reads METAL 3
     - ``ahb``, ``core_reset``, ``fabric_reset``
   * - REVISION writable
     - ``ahb``
   * - REVISION read without the wait
     - ``ahb``, ``fabric_reset``

Not checked: the bench cannot see the cycle in which the fabric's CORE_RESET
clears, so REVISION's wait after a core reset is not timed; only its value
and response are checked there. Its wait is timed after the fabric reset and
after a CTRL write, which take the same decode branch. The ``core_reset`` run
took 13.5 s of its 18 s limit with both grades running at once. The faults
were run from copies of the patched sources; they are not yet planted
through a sign-off configuration.

Where the layout change lands
-----------------------------

A first read of the base's final DEF (run signoff-16) places the registers
that the change touches and the spare groups nearest to them (distance from
the registers' mean place to the group's centre, Manhattan):

.. list-table::
   :header-rows: 1

   * - registers
     - place (um)
     - nearest groups
   * - ``u_host_port.link_status[*]``, its status gate
     - (145.4, 130.9)
     - g39 at 8.2 um (dense), g42 at 39.8 um
   * - ``u_ahb_slave`` status gate, ``status_enabled_q``, ``status_busy_q``
     - (152.0, 125.8)
     - g39 at 12.8 um
   * - ``u_ahb_slave.ahb_hrdata[0]``, ``[3]``, ``[8]``, ``[13]``,
       ``state_q``, ``ahb_hresp``
     - (155, 130)
     - g39 at 18 to 20 um, g42 at 28 to 30 um
   * - ``u_host_port.eng_start``
     - (152.4, 123.4)
     - g39 at 15.8 um
   * - ``u_sym_egress.almost_full_q``, ``u_seq_ctrl.run``
     - (102, 117)
     - g38 at 15.5 um, g28 at 23.4 um
   * - ``u_ahb_slave.addr_q[*]``
     - (159.5, 190.0)
     - g53 at 16.6 um, g49 at 31.8 um

The synthesized netlist keeps register names only, so the change takes its
inputs from register outputs and lands at register D pins: the record flop
near g38, the snapshot bit and the fabric copy in g39, the REVISION decode of
``addr_q`` in g53 and g49, and the read data and response terms before the
``ahb_hrdata`` and response registers. Whether one group near each place
holds enough gates for its part is what the change will show.

A count by hand, not yet tried on the netlist: the record flop's next state
is ``~rst & (run & almost_full | q & ~start)``, four gates with the flop's
QN. REVISION can take STATUS's response path whole if the response logic
sees index 10 as index 1 (STATUS is read-only too), which needs a decode of
index 10, three gates on the index bits that feed the response logic, and
cuts of those bits' loads in that logic. The read data needs the decodes of
index 1 and 10 with ``~weight`` and ``~hresetn`` ORed into the D pins of
``ahb_hrdata[3]``, ``[0]``, ``[8]`` and ``[13]``, whose base values are 0
for index 10. That is some 25 to 30 gates in all, more than one group holds,
so the AHB-Lite part would spread over g39, g42, g29 and g53 on ``hclk``,
whose 2.5 ns period leaves room for the longer wires.

Branch routing, first trial: run m1-branch-1
--------------------------------------------

A scratch session tried the branch method on the base's final DEF (run
signoff-16) in the layout tool, before any stage script was written. It
read the DEF, turned the wiring of every other signal net into special
wiring (77,606 nets in 2.1 s) and destroyed their regular wires, took
``spare_g39_buf0/A`` off its tie net, and put it on a temporary net with one
temporary pin: a box on the M2 segment of a chosen net (``_019255_``, the
output of ``u_host_port.eng_start``) nearest to the spare. Global and
detailed routing on M2 to M4 then routed the branch in 11.7 s, on M2, M3
and M4 with vias V1 to V3 only (15 shapes, 14 um of wire), and no held net
was touched. The router's report listed 7 violations:

.. code-block:: text

   4  Lef58EolKeepOut  _019255_  m1_branch_1    at the landing, on M2
   1  Short            _019255_  m1_branch_1    at the landing, on M2
   1  Short            spare_g39_tie_low  m1_branch_1   at the spare's pin
   1  Min Area         spare_g39_tie_low

The landing's five lie between the branch and the net that it joins, and
must be read again once the branch is merged into that net. The tie net's
two come from its old stub to the spare's pin, which the trial left in
place; the stage must remove that stub before it routes. The trial wrote no
layout and proves nothing about the merged result; it only shows that the
held nets stay as they are and that the router reaches a landing on M2.

Branch routing with the stub cut and the merge: run m1-branch-2
---------------------------------------------------------------

The second trial repeated m1-branch-1 and added the two missing steps:

- The cut: the tie net's special wiring was read as boxes, each box that
  touches the leaving pin's shapes was removed, and then every box left as a
  leaf (touching at most one other box and no remaining pin) that had
  touched a removed box, until none was left. Here that removed one V1 via
  with its M1 and M2 pads.
- The merge: after routing, the branch's wiring was added to the joined
  net as special wiring, the temporary pin and net were deleted, and the
  spare pin was connected to the joined net.

The route's own report then listed 5 violations, all between the branch and
the net that it joins at the landing (4 Lef58EolKeepOut and 1 Short on M2).
The layout tool's ``drt::check_drc`` over the whole merged die found **0
violations** in 2.9 s. On m1-branch-1's unmerged result, with the stub left
in place, the same check found 7 (4 Lef58EolKeepOut, 2 Short, 1 Min Area),
so it sees such faults.

Run m1-branch-3 did the same for a clock pin: ``spare_g39_ff0/CLK`` left its
tie net and joined ``clknet_leaf_2__022052_``, the leaf of
``u_host_port.link_status`` (23 pins), from the M2 or M3 pad of the via
stack at one of its sinks. The cut again removed one V1 via, the branch took
21 shapes on M1 to M4 and V1 to V3, the route's report listed the same five
landing violations, and ``drt::check_drc`` over the merged die found 0.

Neither trial's merged layout was passed to LVS, to timing or to the
sign-off command, and neither wrote a patched DEF of the base. The trial
scripts are scratch work and not part of the project.

Metal-only stage: run m1-layout-1
---------------------------------

``make m1-layout`` on the base's final layout (run signoff-16's build, DEF
SHA-256 ``dce2264e...``) with ``eco/m1_change.txt`` at commit ``ad49fe1``.
The change maps onto 39 spares of four groups, each beside the registers
that its part reads or writes. This layout has wiring of seven of the
change's nets on M2 to M4 inside the keep-out, since the stage routed
without the base's obstructions. Run m1-layout-2 routes the same change
around it (runs/m1-keepout.rst).

The spares by group:

.. list-table::
   :header-rows: 1

   * - group
     - spares used
     - part of the change
   * - g38
     - ``ff0``, ``nor0``, ``nor1``, ``ao0``
     - the output stall record on ``clk`` and its next state
   * - g39
     - ``ff0``, ``ff1``, ``buf0``, ``inv0`` to ``inv2``, ``nand0``,
       ``nor0``, ``nor1``, ``ao0``, ``ao1``
     - snapshot bit 66, the fabric copy, a hold buffer, STATUS[3]'s read
       data and REVISION's bit 1
   * - g42
     - ``inv0`` to ``inv2``, ``nor0`` to ``nor2``, ``ao0``, ``ao1``
     - REVISION's bits 0, 2, 8 and 13
   * - g53
     - ``nand0`` to ``nand3``, ``nor0`` to ``nor3``, ``ao0``, ``ao1``,
       ``aoi0``, ``aoi1``, ``inv0``, ``inv1``, ``buf0``, ``buf1``
     - the decodes of index 10 and 1, and the remap of index 10 to index 1

By kind: 11 NOR2, 8 inverters, 7 AO22, 5 NAND2, 3 BUFx2, 3 SDFHx1 and 2
AOI22. No group ran short, so the change records no finding against the
spare plan. The stage's report (``build/m1/layout/prepare.txt``):

.. code-block:: text

   m1 stage: 143 connections, 39 spares used, 15 cells of the base with a pin moved
   touched nets of the base: 37; new nets: 39; temporary nets: 31 (29 branches to a landing, 2 rejoins)
   m1 splice: 31 branches merged into 29 nets of the base, 39 new nets, 901 wire elements added
     on M1 V1 M2 V2 M3 V3 M4, 33 landing wires split at their joins; every touched and new net is one
     connected piece
   m1 check: dont_touch cleared on 39 used spares, kept on 1341 unused spare gates and ties
   m1 check: the router's check over the whole die: 0 violations

The 15 cells of the base with a moved pin are the seven read data and
address registers whose input or output the change takes over, the scan
successors of the three new flops and of the remapped address bits, two
address buffers and the NOR2 that drives read data bit 13. None is moved or
resized. Every cut stopped at M4 or below: 20 cuts end on M3, two reach V3
and M4 (``_062062_`` and ``net2839``), and the stage refuses a change whose
cut would reach V4 (``make m1-check-bad-cut``, below).

Each branch is listed with its landing in the report. The three clock
branches, one to each leaf that the change uses, start at M2 or M3 landings
beside a sink of that leaf:

.. list-table::
   :header-rows: 1

   * - spare flop
     - leaf
     - landing, next to the sink of
     - distance from the clock pin
   * - ``spare_g38_ff0``
     - ``clknet_leaf_36_clk`` (free ``clk``)
     - ``u_sym_egress.tail_q[1]``, M3
     - 12.41 um
   * - ``spare_g39_ff0``
     - ``clknet_leaf_2__022052_`` (status snapshot gate)
     - ``u_host_port.link_status[35]``, M2
     - 8.78 um
   * - ``spare_g39_ff1``
     - ``clknet_leaf_2__022050_`` (slave's status gate)
     - ``u_ahb_slave.status_perf_q[37]``, M2
     - 7.01 um

The shapes that the cut removed and the branches added, per net and by
layer, are in ``build/m1/layout/splice.txt``; the tie nets of the four
groups lose the most (``spare_g39_tie_low``: 14 V1 vias, 41 M2 pieces),
and the longest branch is the start bit's, 68 um from g38 to
``rebuffer971``'s output.

What the first attempts showed, in the order met:

- Cutting only the shapes on a leaving pin left the tie nets in pieces,
  because the router had run them through the pins' own M2 shapes (the scan
  flop's pins have M2). The stage now removes every wire that touches a
  leaving pin, since it would short the pin's new net to the old one, and
  joins each split-off piece back to the main piece by a temporary net
  between two landings (two rejoins on ``spare_g39_tie_low``).
- An M2 wire over a NOR2's pin, left as a dead end by the cut, blocked the
  router's access to it (DRT-0073). Dead ends of wires and vias are now
  pruned too.
- The router's check over the whole die first read 22 violations (19 Min
  Area on the stubs' remains, 3 end-of-line spacings), then 2 Min Area on M4
  pieces that must stay under a V4 via. The stage now adds a patch on the
  piece's own layer where the cut leaves it under the minimum area (two on
  M4, one on M2), and the check reads 0. The stage fails on any count above 0.
- Read data bit 13's register abuts the NOR2 that drives it, so its net had
  no M2 or M3 wire left once the register's pin moved. The change takes
  that bit at the NOR2's data input instead, and the stage stops rather than
  route a net to its own pins.
- The first sign-off trial (run m1-signoff-1, below) found two nets
  without whole parasitics, where a branch's path began in the middle of a
  landing wire's segment: the extractor joins paths at their points, not
  where their shapes overlap. Splitting the landing wire at the join then
  left nine such nets (run m1-signoff-2), because the router had also drawn
  wires along each landing pin, which doubled the landed wire and closed a
  loop. The splice now drops those wires, which lie inside the landed
  wire's shape, and splits the landed wire at the join; neither changes a
  shape.

``make m1-check-bad-cut`` runs the stage on ``eco/checks/cut_reaches_v4.txt``
(``addr_q[2]`` and its scan successor leave their net with nothing joining
it) and requires the stop:

.. code-block:: text

   m1 check bad cut: PASS, m1 stage: STOP: net _014988_: the cut reaches M5 (M5 ( 159132 166736 ) ( * 191820 ))

``make m1-scan-flush`` shifts a random pattern through the change's eight
chains: 19,421 scan flops on chains, three of them the used spares, 119
unused spare flops apart, and every compared bit right.

Sign-off trials: runs m1-signoff-1, m1-frozen-1 and -2, m1-signoff-2
--------------------------------------------------------------------

Run m1-signoff-1 ran ``signoff/ascoli_rnnt_1250_m1.toml`` whole on the
change's first layout (commit ``a2eab19``, before the views of the change
existed). Every check that it reached passed but one, among them lock,
design, structure, crossings (with the spare flop of snapshot bit 66 in its
own ``qualified`` entry), frozen, equiv, rtl, lvs, electrical, slack,
corners, clocks, sdc, constrained, macros, power, routing, ir, coverage and
gatesim. It was stopped after about 100 minutes, before its bench, mutant,
fault and drc checks had ended, to leave the machine to the record run. The
one that failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1582 s
        fail SS: 2 of 77645 loaded nets have no or partial parasitics (unrouted or open?): _019279_, net963

Both nets had gained a branch whose path began in the middle of a segment
of the landed wire. The frozen check passed with ports, pins, pin order,
outline and base layers kept. With the clock tree kept as well, it failed on
exactly the three new sinks (run m1-frozen-1):

.. code-block:: text

   fail clock_tree: 3 changes: spare_g38_ff0 (was on spare_g38_tielow.L, is on clkbuf_leaf_36_clk.Y),
     spare_g39_ff0 (was on spare_g39_tielow.L, is on clkbuf_leaf_2__022052_.Y), spare_g39_ff1 (was on
     spare_g39_tielow.L, is on clkbuf_leaf_2__022050_.Y)

and with those three listed under ``except`` it passed 18 of 18 (run
m1-frozen-2), which the configurations now hold. Run m1-signoff-2 (``--only
parasitics,routing,lvs`` on commit ``84fe7ae``, the landing wires split)
found nine nets open for extraction, caused by the wires that the router
drew along the landing pins, which the splice now drops. A scratch
extraction of the next layout in OpenROAD, with the sign-off's rules, left
every one of the 77,645 loaded nets in one piece, and read the nine on
m1-signoff-2's parasitics.

Shapes removed and added, by net and layer
------------------------------------------

From ``build/m1/layout/splice.txt`` of the record run's build (signoff-17,
commit ``b0a1902``; the same DEF as run m1-layout-1's rebuild). A via
counts once on each of its three layers, so a V1 via shows as M1, V1 and M2.
The 37 nets of the base that the change touches:

.. code-block:: text

   net | pins after | shapes removed, by layer | shapes added, by layer
   _014988_ | 4 | M1 1 V1 1 M2 4 V2 2 M3 3 | M1 1 V1 1 M2 3 V2 1 M3 5 V3 2 M4 3
   _014989_ | 6 | M1 1 V1 1 M2 3 V2 1 M3 1 | M1 4 V1 4 M2 13 V2 5 M3 12 V3 3 M4 5
   _014990_ | 3 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _014991_ | 6 | M1 1 V1 1 M2 3 V2 1 M3 1 | M1 4 V1 4 M2 18 V2 6 M3 13 V3 3 M4 5
   _014992_ | 5 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _014993_ | 5 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _015002_ | 4 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _018366_ | 3 | M2 1 V2 1 M3 1 | M2 7 V2 5 M3 13 V3 4 M4 6
   _018684_ | 3 | M2 1 V2 1 M3 2 | M2 1 V2 1 M3 4 V3 2 M4 3
   _019183_ | 5 | M2 2 V2 1 M3 2 | M2 2 V2 2 M3 7 V3 2 M4 3
   _019226_ | 6 | - | M1 2 V1 2 M2 7 V2 2 M3 9 V3 4 M4 6
   _019247_ | 12 | - | M1 1 V1 1 M2 6 V2 3 M3 10 V3 4 M4 6
   _019278_ | 5 | - | M1 1 V1 1 M2 6 V2 3 M3 19 V3 10 M4 15
   _019279_ | 5 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _062056_ | 3 | M2 1 V2 1 M3 1 | M1 2 V1 2 M2 7 V2 2 M3 9 V3 4 M4 6
   _062062_ | 2 | M2 1 V2 1 M3 3 V3 1 M4 1 | M1 1 V1 1 M2 6 V2 3 M3 10 V3 4 M4 7
   _064280_ | 2 | M2 1 V2 1 M3 1 | M1 1 V1 1 M2 7 V2 3 M3 19 V3 10 M4 15
   _064289_ | 3 | M2 1 V2 1 M3 1 | M1 2 V1 2 M2 6 V2 1 M3 7 V3 4 M4 6
   _064291_ | 2 | M2 2 V2 1 M3 1 | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   _066794_ | 2 | M1 1 V1 1 M2 3 V2 1 M3 1 | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   clknet_leaf_2__022050_ | 23 | - | M1 1 V1 1 M2 4 V2 2 M3 6 V3 2 M4 3
   clknet_leaf_2__022052_ | 24 | - | M1 1 V1 1 M2 4 V2 2 M3 6 V3 2 M4 3
   clknet_leaf_36_clk | 5 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   net2839 | - | M2 1 V2 1 M3 3 V3 1 M4 2 | M4 1
   net2842 | - | M2 2 V2 1 M3 2 | -
   net436 | 67 | - | M2 1 V2 1 M3 4 V3 2 M4 3
   net470 | 35 | - | M1 1 V1 1 M2 3 V2 1 M3 4 V3 2 M4 3
   net828 | 34 | - | M1 1 V1 1 M2 6 V2 3 M3 7 V3 2 M4 3
   net948 | 30 | - | M1 3 V1 3 M2 10 V2 4 M3 21 V3 10 M4 15
   net963 | 3 | - | M1 1 V1 1 M2 9 V2 5 M3 16 V3 6 M4 9
   spare_g38_tie_low | - | M1 9 V1 9 M2 21 V2 6 M3 10 | -
   spare_g39_tie_high | - | M1 5 V1 5 M2 7 V2 1 M3 1 | -
   spare_g39_tie_low | 21 | M1 14 V1 14 M2 41 V2 11 M3 16 V3 1 M4 2 | M2 1 V2 1 M3 9 V3 6 M4 9
   spare_g42_tie_high | - | M1 3 V1 3 M2 7 V2 2 M3 3 | -
   spare_g42_tie_low | - | M1 14 V1 14 M2 19 V2 2 M3 3 | -
   spare_g53_tie_high | - | M1 18 V1 18 M2 32 V2 5 M3 9 | -
   spare_g53_tie_low | - | M1 18 V1 18 M2 41 V2 7 M3 14 | M2 1

The 39 new nets (``m1_*``) add only shapes, on M1 to M4 and V1 to
V3. A ``-`` under pins marks a net that only loses pins and their stubs
(tie nets and the two address buffers' outputs), whose pin count the splice
does not print.
