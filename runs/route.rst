Clock tree, routing and the first sign-off runs
===============================================

The clock tree, global and detailed routing and the GDS merge run from the
placed database with ``flow/config_route.mk`` (``make final``). Timing is
the flow's own report on extracted wires, slow corner for setup and fast
corner for hold, unless a sign-off run is named. Every routed run below
closed detailed routing with no violation within nine iterations.

SRAM clocks
-----------

In run route-1 the macros' clock pins were first joined straight to the
nearest tree net. The four upper weight macros have their clock pins at the
top edge of the core, up to 230 um from any such net, and the unbuffered
wires clocked them up to 168 ps after the registers. Hold repair after the
tree then placed 8,031 hold buffers. Each macro was given a clock buffer of
its own beside its pin, fed from the tree net at which the macro leads the
registers by about 40 ps, and the count fell to 3,775.

Sign-off run signoff-1 then failed port skew at the slow corner:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.06744 ns (at most 0.04545),
     u_weight_store.gather_pair2_q[88]$_DFF_P_/CLK at 0.3427, mean 0.2752

Three SRAM buffers, with their long input wires, hung on the net that drives
the gather region's clock gate, so the whole region was clocked late, the
head of scan chain 6 with it. The SRAM clocks now run through a chain of
buffers of their own, the first one on the driver of a tree net that drives
no clock gate and the others at most 100 um apart, the last one beside the
pin. Laying the chains moves the mean register latency from 295.6 to
300.2 ps, and the macro clocks lead the registers by 29 to 77 ps on
extracted wires, with a slew of 27 ps at the slow corner.

Hold at the scan inputs
-----------------------

Signoff-1 also failed hold at every corner, on the ports only:

.. code-block:: text

   fail hold/func/SS: -0.013702 ns (at least 0), scan_in[1] to
     u_enc_ingress.skid_q[1][53]$_DFFE_PP_/SI; 5 of 41723 endpoints miss

The port budgets count from the register nearest the mean clock arrival,
which the constraints find when they are read. The flow had read them once
after the clock tree, and the repairs after it moved the mean, so the flow
timed the scan inputs against a register of the gather region, which is
clocked later than the mean, and saw slack where there was none. The
constraints are now read again before the repairs on global routes, and
again on extracted wires after detailed routing, where a last repair keeps
5 ps of hold in hand.

Results
-------

Run route-2 took place-5 through the same flow, with both fixes. Sign-off
run signoff-2 then passed slack, clocks, routing, lvs, ir and power.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1, signoff-1
     - route-2, signoff-2
   * - placed database
     - RTL before ``f1b64b8``
     - place-5 (``f1b64b8``)
   * - setup WNS, SS (ps)
     - +31.1
     - +48.4
   * - hold WNS, worst corner (ps)
     - -13.7
     - +8.5
   * - port skew, SS (ps)
     - 67.4
     - 15.3
   * - clock skew (ps)
     - 108.0
     - 32.9
   * - clock latency, SS (ps)
     - 275
     - 263
   * - hold buffers
     - 7,410
     - 4,434
   * - global route overflow (tracks)
     - 246
     - 194
   * - router violations
     - 0
     - 0
   * - DRC markers, rules beyond stock
     - 56,169
     - 54,485
   * - placed cells
     - 93,039
     - 89,958
   * - utilization
     - 58.6%
     - 58.2%
   * - IR drop
     - 2.11%
     - 2.07%
   * - power (mW)
     - 105.1
     - 105.6

The flow's own figures for route-2, on its extracted wires with the port
budgets read again, were +39.9 ps setup and +8.1 ps hold. From the placed
database to the GDS the flow took under 2 minutes on 6 threads, of which
the clock tree stage took 25 s, global routing 13 s, detailed routing with
its last repair 21 s and the GDS merge 14 s. A whole sign-off run took 54
minutes with 6 jobs.

The overflow is against the capacity that the global router holds back for
pin access, and every overflowing edge still had free tracks. It lies in
the 14 um channels between facing weight macros, which carry both macros'
pins on M4 and the gather registers. The upper layers (M4 to M7) keep 15% in
hand where the platform keeps 25%, since they carry no cell pins. That took
the overflow from 423 to 246 tracks, and the rest was left to the detailed
router.

Open items
----------

Both runs failed DRC on three rules that stock blocks do not break,
V6.S.1-2-3, M6.W.2 and M7.W.2. The markers repeat every 27 um in x, the
pitch of the M9 straps, and lie in the via stacks from the M2 rails to M9
and from the macro grid's M5 straps to M8. The grid's via arrays need a
wider cut pitch, and their pads on M6 and M7 must stay under 640 nm wide.

Signoff-2 also failed the netlist simulations (gatesim) of both the
synthesized and the final netlist, from random and all-ones start states
only, with a symbol word seen in the first microsecond. The rtl check found
48 registers of ``u_logit_unit`` whose next states differ from the RTL.
The final netlist proved equal to the synthesized one, so the difference
lies between synthesis and the RTL that the check read. The logit unit's
RTL has changed in the working tree since that run began.

The keep-out held no wire below M5 in the final DEF. That was checked once
by a script outside the flow.
