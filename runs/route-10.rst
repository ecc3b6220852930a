Layout at 0.8 ns: runs route-10, signoff-12, route-11 and signoff-ir-1
======================================================================

These runs took the rolled-in RTL (commit ``cf13f7d``, release 1.2's function)
through the whole flow at the 1.25 GHz grade, with SLVT available to synthesis
and the repairs and registers, clock gates and the clock tree in LVT (run
trial-1 decided that no path class needs an RTL cut). Every stage ran with 8
threads, on release 1.1's floorplan: outline, macro places, pins, keep-out,
corridor and the M8 and M9 grid.

route-10
--------

``make final THREADS=8`` on commit ``46e3437`` (the clock tree builder given
LVT buffers only), from synthesis to GDS in about 5 minutes. Figures of the
layout tool:

.. code-block:: text

   synthesis: 61,727 cells (9 macros), 19,418 registers, area 33,576.7 um2,
              estimated 14 ps short of 800 ps
   placement: worst slack -203.2 ps (no setup repair in the stage)
   clock tree: latency 348.1 to 366.4 ps, skew 18.4 ps, slew at a register 32.7 ps;
               registers of clk 70.5 ps apart by the timer, derates included
   repair after the tree: 1,602 setup endpoints repaired (10,432 cells moved
              to SLVT, 6,010 sized up, 604 buffers), 1,961 hold buffers
   global route: overflow 21 tracks on 20 edges, resolved by detailed routing
   detailed route: 0 violations, 649,192 um of wire
   routed repair: 308 hold buffers; setup +33.0 ps, hold +9.7 ps
   ECO stage: nothing to fix, the routed database passed through
   final: setup WNS +32.7 ps, hold WNS +9.7 ps

signoff-12
----------

``signoff run signoff/ascoli_rnnt.toml -j 6`` and ``signoff run
signoff/ascoli_rnnt_1250.toml -j 6`` side by side on route-10's build, with
release 1.1's committed views (so ``rebuilt`` could not pass). Both were
stopped once route-11 replaced the layout, after these checks:

- passed in both: lock, size, placement, structure, design, grid, lvs,
  equiv, crossings, electrical, parasitics, corners, slack (36 of 36), rtl,
  bench, macros, coverage, exceptions, constrained, clocks, sdc, power,
  routing; in the 1.1 GHz run also gatesim, mutants, drc and goals (5 of 5,
  power at most 81 mW among them), and goals (9 of 9) in the 1.25 GHz run.
- failed in both: rebuilt (no views of release 2.0 yet) and ir:

.. code-block:: text

   ascoli_rnnt_1250  fail drop/VDD: 3.6508 % (at most 3), 23 mV at clkbuf_leaf_0_clk (119.016, 106.11)
                     fail drop/VSS: 5.7281 % (at most 3), 36.1 mV at clkbuf_leaf_0_clk (119.016, 105.84)
   ascoli_rnnt       fail drop/VDD: 3.2168 % (at most 3), 20.3 mV at clkbuf_leaf_0_clk (119.016, 106.11)
                     fail drop/VSS: 5.0484 % (at most 3), 31.8 mV at clkbuf_leaf_0_clk (119.016, 105.84)

- not reached: faults and record in both; gatesim, mutants and drc in the
  1.25 GHz run.

The IR map's worst point
------------------------

The voltage map of the 1.25 GHz run puts every point over 3% on one VSS rail
(y = 104.76 to 105.84 um) and one VDD rail (y = 106.11 um), between x = 107.6
and 119.9 um: the west dead end of the rails that the keep-out (x = 120.25 to
145.25 um, y = 101.58 to 126.58 um) cuts. The M9 pair over the keep-out
(x = 124.8 and 128.4 um) has no rails below it to drop to, so those rails were
fed only from the stacks at x = 98.0 and 101.6 um, about 19 um away, and a
clock leaf buffer stood at their end. The plan's first remedy was taken: an
M3 pair (0.306 um wide, 0.216 um apart) just outside each edge of the
keep-out, over the whole core height, joined to the M2 rails at every row. It
ties the rails' ends to the whole rails above and below the keep-out, whose
stacks stand 5 to 8 um away. It lies outside the keep-out and the corridor
and below M8, so the abstract does not change. The later remedies (lower
density, no SLVT in the keep-out's rows) were not needed and not tried.

route-11 and signoff-ir-1
-------------------------

``make final THREADS=8`` on commit ``7013422`` (the M3 pairs in
``flow/pdn.tcl``), 4 minutes 54 seconds: final setup WNS +35.0 ps, hold WNS
+8.2 ps in the layout tool, 0 router violations, 4,232 of 72,088 cells SLVT
(5.9%); the ECO stage found nothing to fix. ``signoff run
signoff/ascoli_rnnt_1250.toml --only power,ir -j 8 --out
build/signoff-ir-1`` on it, 24 minutes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1430 s
     drop/VDD: 1.8411 % (at most 3), 11.6 mV at clkbuf_0__021813_ (197.748, 100.17)
     drop/VSS: 1.5952 % (at most 3), 10.1 mV at clkbuf_leaf_15__021814_ (166.428, 92.88)
   figures: power_mw=88.61 (clock 5.69, sequential 8.88, combinational 3.90,
            macros 70.14, leakage 2.41 of the total)

The worst point moved from the keep-out's west dead end to the clock root
buffer near the weight wall, at under 2% on both rails.

Hold and hold buffers by threshold voltage
------------------------------------------

On route-11's final layout, ``make hold-report`` (instances named hold*)
and ``make hold-by-vt`` (OpenROAD on the final DEF and SPEF with the
functional constraints at 1.25 GHz and the FF libraries, the worst hold path
to each of 41,041 endpoints):

.. code-block:: text

   hold buffers: 4688 (release 1.1: 5,686), LVT 4688, SLVT 0
     by the pins they delay: sram 892, scan 671, register 3118, mixed 7
   hold by vt: LVT     36069 paths, worst slack 8.2 ps
   hold by vt: SLVT     1753 paths, worst slack 17.4 ps
   hold by vt: macro    3219 paths, worst slack 11.6 ps

The 41,041 endpoints are every hold endpoint that sign-off times at FF: the
functional FF timing table of run signoff-13 has 41,041 hold rows (and
41,795 setup rows; the command's 83,283 timed endpoints count both kinds).
The repairs insert hold buffers from the LVT cells, and no SLVT cell lies on
a path with less than 17.4 ps of hold. The paths into and out of the macros
keep 11.6 ps.

The floorplan check's new items, seen failing
---------------------------------------------

``scripts/check_floorplan.tcl`` counts the SLVT share and checks that every
register, clock gate and clock driver is LVT. On trial-1's placed DEF it
passed (0.5% SLVT), failed with ``SLVT_LIMIT_PCT=0.2`` (``FAIL slvt_share:
0.5% of 65122 cells SLVT (312), limit 0.2%``), and failed on a copy of the
DEF with one scan flop set to its SLVT twin (``FAIL registers_lvt: 1
registers, clock gates or clock drivers not LVT ... (SDFHx1_ASAP7_75t_SL,
register)``). On route-10's final layout (``make check-floorplan-final``)
every item passed: 7.8% of 71,356 cells SLVT, 0 registers, clock gates or
clock drivers off LVT among 1,805 clock drivers read.
