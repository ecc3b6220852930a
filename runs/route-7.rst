Layouts with the group clock gates (runs route-6 and route-7)
==============================================================

Runs route-6 and route-7 took the RTL of release 1.1 through the whole
layout flow (``make final``) in the frozen outline, with the release 1.0
floorplan, power grid, pins and settings. Route-6 ran at commit ``127e9d7``,
with the group gates of the operand unit, the cell, the lanes, the
requantizer, the logit unit and the sequencer, and the constant flops
removed. Route-7 ran at commit ``5ca41fa``, with every group gate, the write
row held once, and the scan chains stitched group by group. Its database
was rebuilt unchanged at ``aaaf4ac`` (route stages only, with the final
report's own IR drop analysis left out), and the sign-off command's timing,
clock, electrical and power checks ran on it (``--only``).

Cause
-----

Route-6 met setup in the flow (+19.9 ps) and hold (+5.9 ps), but it held
85,471 standard cells against route-5's 88,802, only 3,331 fewer, although
synthesis had 14,063 fewer. The hold repair had inserted 15,466 buffers,
against 4,743 in route-5, 10,607 of them on scan inputs. The hold report
showed where:

.. code-block:: text

   scan hops (QN to SI)    inside a clock group   8,390   243 with a hold buffer
                           between clock groups  11,228 9,705 with a hold buffer

A scan hop's own slack is 0 to 10 ps at FF (clock to QN less the SI hold
time and the 8 ps uncertainty). Two registers behind one gate part only at
that gate's subtree, but two registers of different groups part above both
gates, and the timer then counts the 5% derate on both subtrees, about 10 ps
at FF. The chains were stitched by location alone, and with 336 gates in the
core most neighbours belong to different groups. Release 1.0 showed the same
effect on a smaller scale: on route-5, 2,322 of the 2,710 scan hops between
the eight region groups had a hold buffer, against 806 of the 17,070 inside a
group.

Fix
---

The stitching script now gathers each chain's registers by their clock net,
takes the groups in the order of their centres and walks each group by
place, in columns of about 10 um (commit ``5ca41fa``). Only 336 hops cross
groups.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (1.0)
     - route-6
     - route-7
   * - synthesized standard cells
     - 77,794
     - 63,722
     - 60,632
   * - placed and routed standard cells, without fill and taps
     - 88,802
     - 85,471
     - 73,004
   * - hold buffers
     - 4,743
     - 15,466
     - 6,613
   * - of these on scan inputs
     - 3,931
     - 10,607
     - 491
   * - of these on register D pins
     - 154
     - 3,934
     - 5,505
   * - clock tree buffers
     - 828
     - 1,369
     - 1,844
   * - timing repair buffers
     - 5,392
     - not counted
     - 3,878
   * - clock gates
     - 8
     - 290
     - 336
   * - flow setup at SS, hold at FF
     - +46.5 ps, +9.7 ps
     - +19.9 ps, +5.9 ps
     - +44.8 ps, +8.2 ps
   * - tree latency (tree builder)
     - 258 ps (sign-off)
     - 298 to 316 ps
     - 321 to 331 ps
   * - global route overflow
     - 11 tracks
     - not recorded
     - 13 tracks
   * - router DRC
     - 0
     - not recorded
     - 0

The hold buffers rose from route-5's 4,743 to 6,613 (design review finding
A3). The rise is on register D pins. With the enable multiplexers gone, a
register that copies another group's register reads it through buffers and
inverters alone, and the copies between groups rose from 627 to 9,825
(``make hold-report``):

.. code-block:: text

   register-to-register hops by clock group (all, with a hold buffer):
     scan  inside   group  19026    351
     scan  between  group    336    123
     copy  inside   group   1143     15
     copy  between  group   9825   2581

These are the start-state saves and loads (``h_start_q``, ``pred_start_q``,
``cell_start``), the captures (``capture_acc`` from ``acc_q``) and the
h and pre-activation writes, which are copies by their function.

Sign-off checks on route-7
--------------------------

``signoff run ... --only slack,clocks,electrical,power`` passed all four
checks (36, 16, 13 and 4 items):

.. code-block:: text

   figures: power_mw=78.223 period_ns=0.909 setup_slack_ns=0.054892 hold_slack_ns=0.004154

=============================== ============== ==============
Figure                          signoff-6 (1.0) route-7
=============================== ============== ==============
setup slack, func, SS           +52.1 ps       +54.9 ps
hold slack, func, FF            +9.8 ps        +4.2 ps
power at SS                     97.7 mW        78.2 mW
of it clock                     9.9 mW         4.9 mW
of it sequential                22.4 mW        7.9 mW
of it combinational             3.6 mW         3.6 mW
of it macros                    61.8 mW        61.8 mW
clock latency                   258 ps         302 ps
clock skew                      33.5 ps        33.4 ps
port skew                       16.1 ps        20.4 ps
clock slew                      25.2 ps        24.1 ps
=============================== ============== ==============

The worst setup path still runs from a requantizer scale register through
its multiplier (``u_requant.unit[2].u_unit.scale[10]`` to ``high_q[32]``,
+54.9 ps). Every gate's enable is timed by the gating check, and the worst
lies at +119.9 ps at SS, from the ``sym_ready`` port (500 ps budget) to the
symbol output register's gate. The worst enable from a register is the
logit unit's argmax gate (+152.0 ps), and the region gates' enables now come
next to the sequencer's group gates (+221 to +282 ps). The worst hold, +4.2
ps at FF, is the host row's write data into a weight macro, which now comes
straight from ``host_port.wt_wdata`` with the macro's 50 ps of hold.

Not run on these layouts: DRC, LVS, the IR drop, the netlist simulations and
the formal checks. Those ran in the whole sign-off run of release 1.1.

The release 1.1 layout (run route-9)
------------------------------------

Run signoff-7 found that the sign-off's RTL reader took five arrays for
memories (``runs/signoff-7.rst``), and they became flat vectors (commit
``d12cd46``). The netlist then kept its 60,641 cells but its register names
changed, so route-9 rebuilt the layout from the floorplan on, with the pins
of release 1.0 (commit ``47271b0``). It is the layout of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-5 (1.0)
     - route-9 (1.1)
   * - placed and routed standard cells, without fill and taps
     - not recorded
     - 88,802
     - 71,479
   * - hold buffers
     - 4,863
     - 4,743
     - 5,686
   * - of these on scan inputs, register D pins, macro pins
     - 4,198 on scan inputs
     - 3,931, 154, 616
     - 532, 4,645, 436
   * - clock tree buffers
     - not recorded
     - 828
     - 1,281
   * - timing repair buffers
     - not recorded
     - 5,392
     - 3,858
   * - flow setup at SS, hold at FF
     - not recorded
     - +46.5 ps, +9.7 ps
     - +70.7 ps, +9.1 ps
   * - tree latency (tree builder)
     - not recorded
     - 258 ps (sign-off)
     - 293 to 322 ps
   * - global route overflow, router DRC
     - not recorded
     - 11 tracks, 0
     - 13 tracks, 0

.. code-block:: text

   register-to-register hops by clock group (all, with a hold buffer):
     scan  inside   group  19026    361
     scan  between  group    336    168
     copy  inside   group   1146      6
     copy  between  group   9828   3139

The layout holds 17,323 fewer standard cells than route-5, against the
target of at least 8,000 fewer. Its hold buffers are 943 more than
route-5's, all on copies between clock groups, as on route-7.
