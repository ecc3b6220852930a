Runs
====

Each row is one run of the flow or of the sign-off command's checks. Setup
is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5%
OCV and the specification's uncertainty; placement rows use ideal clocks.
Area is the cell area, macros included. Runs before commit ``f1b64b8`` read
RTL that was still changing between commits, and are kept for what they
decided. The RTL is frozen at ``34fccf9`` for release 1.1. Release 2.0's RTL
is release 1.2's rolled in, at ``cf13f7d``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - before ``f1b64b8``
     - synthesis, 74,144 cells
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 35,061
     - lanes.rst
   * - lanes-1
     - before ``f1b64b8``
     - synthesis of the lane array alone
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1,733 (32 lanes), 869 (16)
     - lanes.rst
   * - place-1
     - before ``f1b64b8``
     - detailed placement
     - -18.4
     - -18.4
     - not run
     - not run
     - not run
     - 37,031
     - place.rst
   * - place-2
     - before ``f1b64b8``
     - detailed placement
     - -8.6
     - -8.6
     - not run
     - not run
     - not run
     - 37,075
     - place.rst
   * - place-3
     - before ``f1b64b8``
     - detailed placement
     - +21.6
     - 0
     - not run
     - not run
     - not run
     - 37,059
     - place.rst
   * - place-4
     - ``8dbacb1`` and the host hold-off
     - detailed placement
     - -35.2
     - -83.9
     - not run
     - not run
     - not run
     - not recorded
     - place.rst
   * - mutants-1
     - ``8dbacb1``
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - place-5
     - ``f1b64b8``
     - detailed placement, 78,562 cells
     - +17.2
     - 0
     - not run
     - not run
     - not run
     - 38,139
     - place.rst
   * - mutants-2
     - ``8dba599``
     - mutant check, clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - mutants-3
     - ``c82d2b7``
     - mutant check, 28 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - route-1, signoff-1
     - before ``f1b64b8``
     - GDS and a whole sign-off run
     - +31.1 (sign-off SS)
     - 0
     - -13.7 (sign-off)
     - 246 tracks
     - 0 router, 56,169 deck
     - 38,985
     - route.rst
   * - route-2, signoff-2
     - ``f1b64b8`` (place-5)
     - GDS and a whole sign-off run
     - +48.4 (sign-off SS)
     - 0
     - +8.5 (sign-off FF)
     - 194 tracks
     - 0 router, 54,485 deck
     - 38,730
     - route.rst, signoff-2.rst
   * - place-6
     - ``34fccf9``
     - detailed placement
     - +24.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - signoff-2.rst
   * - route-3, signoff-3
     - ``34fccf9``, grid of ``accb7c6``
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +60.1 (sign-off SS)
     - 0
     - +8.1 (sign-off FF)
     - 10 tracks
     - 0 router, 0 deck
     - 38,487
     - signoff-3.rst
   * - signoff-4
     - ``fcf4d27``, clean checkout
     - everything rebuilt, SIGNOFF PASS with the record check
     - +60.1 (sign-off SS)
     - 0
     - +8.1 (sign-off FF)
     - 10 tracks
     - 0 router, 0 deck
     - 38,487
     - signoff-3.rst
   * - cells-1
     - ``34fccf9``
     - synthesis grouped by unit, cells by unit and class
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 35,384 (cells 11,851)
     - cells.rst
   * - inverters-1
     - ``cb37287`` (function of ``34fccf9``)
     - synthesis in five variants, 77,068 cells with the register policy change
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 35,348
     - inverters.rst
   * - place-7
     - ``34fccf9``, outline frozen (``702a650``)
     - detailed placement, DEF identical to place-6
     - +24.1 (3_place_timing.rpt; place-6 recorded +24.3 for the same DEF)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - hold.rst
   * - route-4
     - ``34fccf9``, hold margin 5 ps
     - GDS, flow figures only
     - +49.4 (flow SS)
     - 0
     - +7.2 (flow FF)
     - not recorded
     - 0 router, deck not run
     - not recorded
     - hold.rst
   * - parent-trial-1
     - ``34fccf9``, layout of route-3
     - views built, read by a stand-in parent
     - within 6.6 ps of the block's own port timing (slow)
     - not timed
     - not run
     - not run
     - 0 router (parent)
     - not recorded
     - parent-trial.rst
   * - mutants-4
     - ``34fccf9``, bench of ``e3b81eb``
     - mutant check, 29 of 30 and 20 of 20 caught
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - mutants.rst
   * - stall-release
     - ``34fccf9``, bench of ``e3b81eb``
     - bench on RTL, synthesized and final netlists
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - stall-release.rst
   * - place-8
     - ``34fccf9``, monitor corridor (``faa64d1``)
     - detailed placement
     - +8.7
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - signoff-5.rst
   * - route-5
     - ``34fccf9``, monitor corridor (``faa64d1``)
     - GDS, flow figures only
     - +46.5 (flow SS)
     - 0
     - +9.7 (flow FF)
     - 11 tracks
     - 0 router, deck not run
     - not recorded
     - signoff-5.rst
   * - signoff-5
     - ``af3df4f``, clean checkout, layout of route-5
     - everything rebuilt, SIGNOFF PASS, figures recorded
     - +52.1 (sign-off SS)
     - 0
     - +9.8 (sign-off FF)
     - 11 tracks
     - 0 router, 0 deck
     - 38,237 (cells 14,337, macros 23,900)
     - signoff-5.rst
   * - parent-trial-2
     - ``af3df4f``, layout of route-5
     - views read by a stand-in parent, a site net routed through the corridor
     - within 6.6 ps of the block's own port timing (slow)
     - not timed
     - not run
     - not run
     - 0 router (parent)
     - not recorded
     - parent-trial.rst
   * - signoff-6
     - ``f919dff`` (release 1.0), clean checkout
     - everything rebuilt, SIGNOFF PASS with the release bars and the record check
     - +52.1 (sign-off SS)
     - 0
     - +9.8 (sign-off FF)
     - 11 tracks
     - 0 router, 0 deck
     - 38,237 (cells 14,337, macros 23,900)
     - signoff-6.rst
   * - views-1
     - ``02a1ae2``, layout of route-5
     - hand-off views, copied into views/
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views.rst
   * - views-2
     - ``9b50ecd``, layout of route-5
     - views rebuilt from scratch, rebuild check and abstract check PASS
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views.rst
   * - final-1
     - ``8f333d5``, routed database of route-5
     - final report and GDS, without the flow's own IR drop analysis
     - +46.5 (flow SS)
     - 0
     - +9.7 (flow FF)
     - not run
     - not run
     - not recorded
     - views.rst
   * - route-6
     - ``127e9d7`` (release 1.1, part of the group gates)
     - GDS, flow figures only; 15,466 hold buffers
     - +19.9 (flow SS)
     - 0
     - +5.9 (flow FF)
     - not recorded
     - not recorded
     - not recorded
     - route-7.rst
   * - route-7
     - ``5ca41fa`` (every group gate), chains by clock group
     - GDS; slack, clocks, electrical and power checks PASS
     - +54.9 (sign-off SS)
     - 0
     - +4.2 (sign-off FF)
     - 13 tracks
     - 0 router, deck not run
     - not recorded
     - route-7.rst
   * - cells-2
     - ``d727c70``
     - synthesis grouped by unit, cells by unit and class
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 33,488 (cells 9,955)
     - cells-2.rst
   * - mutants-5
     - ``5ca41fa``
     - testbench, coverage and mutants, 28 of 30 and 20 of 20
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - mutants.rst
   * - route-8
     - ``47271b0``, north and south pins as in release 1.0
     - GDS, abstract check PASS
     - +36.6 (flow SS)
     - 0
     - +7.7 (flow FF)
     - 10 tracks
     - 0 router
     - 36,667 (flow)
     - views.rst
   * - views-3
     - ``47271b0``, layout of route-8
     - hand-off views, copied into views/
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views.rst
   * - signoff-7
     - ``f762a6d``, layout of route-8
     - whole sign-off run, SIGNOFF FAIL: rtl (memories in the RTL reader), rebuilt (stale file)
     - +47.6 (sign-off SS)
     - 0
     - +8.9 (sign-off FF)
     - 13 tracks
     - 0 router, 0 deck
     - 36,452 (cells 12,553, macros 23,900)
     - signoff-7.rst
   * - route-9
     - ``d12cd46``, flat vectors for the words on clocks of their own
     - GDS, the layout of release 1.1
     - +70.7 (flow SS)
     - 0
     - +9.1 (flow FF)
     - 13 tracks
     - 0 router
     - not recorded
     - route-7.rst
   * - views-4
     - ``d12cd46``, layout of route-9
     - hand-off views, copied into views/, abstract check PASS
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views.rst
   * - signoff-8
     - ``09acdd6``, layout of route-9
     - whole sign-off run, SIGNOFF PASS, figures recorded
     - +75.0 (sign-off SS)
     - 0
     - +6.4 (sign-off FF)
     - 13 tracks
     - 0 router, 0 deck
     - 36,281 (cells 12,381, macros 23,900)
     - signoff-8.rst
   * - signoff-9
     - ``eb56129`` (release 1.1), clean checkout
     - everything rebuilt, SIGNOFF PASS with the release bars and the record check
     - +75.0 (sign-off SS)
     - 0
     - +6.4 (sign-off FF)
     - 13 tracks
     - 0 router, 0 deck
     - 36,281 (cells 12,381, macros 23,900)
     - signoff-9.rst
   * - signoff-10
     - ``eb56129``, build of signoff-9
     - sign-off command with --record on the release build
     - +75.0 (sign-off SS)
     - 0
     - +6.4 (sign-off FF)
     - 13 tracks
     - 0 router, 0 deck
     - 36,281 (cells 12,381, macros 23,900)
     - signoff-9.rst
   * - eco-1
     - patched, ``8c85904``
     - layout change on 1.1's final database, area-mapped penalty logic
     - -185.6 (layout tool SS)
     - not read
     - -32.3 (layout tool FF)
     - not read
     - 0 router
     - 407 cells added
     - eco-1.rst
   * - eco-2
     - patched, ``8c85904``
     - layout change to GDS, timed penalty logic, repairs of new cells
     - +69.9 (flow final)
     - 0
     - +6.0 (flow final)
     - not read
     - 0 router
     - 448 cells added
     - eco-1.rst
   * - eco-3
     - patched, ``404f462``
     - layout change to GDS and views; sign-off trial
     - +70.2 (flow final)
     - 0
     - +5.2 (flow final)
     - not read
     - 0 router
     - 453 cells added
     - eco-1.rst
   * - eco-4
     - patched, ``022124b``
     - layout change to GDS and views, clock buffer of the penalty gate
     - +70.2 (flow final)
     - 0
     - +6.9 (flow final)
     - not read
     - 0 router
     - 429 cells added
     - eco-1.rst
   * - eco-stage-1
     - release 1.1's routed database
     - ECO stage at 1.25 GHz, stopped at filler placement
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 36,509 (layout tool)
     - eco-stage.rst
   * - eco-stage-2
     - release 1.1's routed database
     - ECO stage at 1.25 GHz, 2,508 cells to SLVT, 6,332 nets routed again
     - +9.3 (layout tool)
     - 0
     - +10.1 (layout tool)
     - not read
     - 0 router
     - 36,509 (layout tool)
     - eco-stage.rst
   * - eco-stage-3
     - release 1.1's routed database
     - ECO stage at 1.25 GHz, 2,508 cells to SLVT, 1 hold buffer, 2 nets routed again
     - +9.3 (layout tool)
     - 0
     - +10.1 (layout tool)
     - not read
     - 0 router, 0 full check
     - 36,509 (layout tool)
     - eco-stage.rst
   * - eco-stage-4
     - release 1.1's routed database
     - ECO stage at 1.1 GHz, passed through unchanged
     - +70.7 (layout tool)
     - 0
     - +9.1 (layout tool)
     - not read
     - not run
     - 36,509 (layout tool)
     - eco-stage.rst
   * - eco-stage-5
     - release 1.1's routed database
     - ECO stage at 1.1 GHz with a trial edit file
     - +70.7 (layout tool)
     - 0
     - +10.1 (layout tool)
     - not read
     - 0 router
     - 36,509 (layout tool)
     - eco-stage.rst
   * - eco-stage-6
     - release 1.1's routed database
     - ECO stage at 1.1 GHz, stopped on open supply pins (trial edit with VDD held)
     - +70.7 (layout tool)
     - 0
     - +9.1 (layout tool)
     - not read
     - not run
     - not read
     - eco-stage.rst
   * - eco-stage-7
     - release 1.1's routed database
     - ECO stage at 1.25 GHz and the final stage to GDS, picture failed
     - +9.3 (flow final)
     - 0
     - +10.1 (flow final)
     - not read
     - 0 router
     - 36,509 (flow final)
     - eco-stage.rst
   * - trial-1
     - ``cf13f7d`` at 0.8 ns, LVT and SLVT
     - detailed placement, and a setup repair on a copy
     - -203.2 (flow); +42.7 after the repair
     - -150,281 (flow); 0 after the repair
     - -15.7 (FF, ideal clocks)
     - not run
     - not run
     - 35,880 (cells 11,752)
     - trial-1.rst
   * - stall-benches
     - ``cf13f7d``
     - stall bench on RTL, runs ``release`` and ``egress``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - stall-benches.rst
   * - views-5
     - ``7f841dc``, release 1.1's final layout
     - hand-off views per speed grade, not committed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - models-1
     - ``7f841dc``, release 1.1's final layout
     - Liberty views at the 1.1 GHz grade, against views-5's at 1.25 GHz
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - views-6
     - ``7a91ed3``, release 1.1's final layout
     - hand-off views rebuilt from scratch, equal to views-5's
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - signoff-rebuilt-1
     - ``7a91ed3``, views of views-5 and views-6
     - rebuilt check, scratch configuration, SRAM derates swapped, FAIL
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - signoff-rebuilt-2
     - ``7a91ed3``, views of views-5 and views-6
     - rebuilt check, scratch configuration, PASS
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - plain-check-1
     - ``7a91ed3``, views of views-6
     - plain constraints of both grades against the project's, PASS
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - signoff-rebuilt-3
     - ``7a91ed3``, views of views-6 copied into views/
     - rebuilt check at 1.1 GHz, PASS, copy reverted
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - signoff-rebuilt-4
     - ``7a91ed3``, views of views-6 copied into views/
     - rebuilt check at 1.25 GHz, PASS, copy reverted
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - signoff-rebuilt-5
     - ``7a91ed3``, committed views of release 1.1
     - rebuilt check at 1.1 GHz, FAIL, no views/grade_1100
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - views-2.rst
   * - route-10
     - ``cf13f7d``
     - GDS at 0.8 ns, SLVT allowed, ECO stage passed through
     - +32.7 (layout tool)
     - 0
     - +9.7 (layout tool)
     - 21 tracks at global route
     - 0 router
     - not recorded
     - route-10.rst
   * - signoff-12
     - ``cf13f7d``, layout of route-10
     - both grades' sign-off, stopped; IR drop 5.73% (VSS) and 3.65% (VDD) at 1.25 GHz
     - slack passed at both grades
     - 0
     - passed
     - not read
     - drc passed (1.1 GHz run)
     - not recorded
     - route-10.rst
   * - route-11
     - ``cf13f7d``
     - GDS at 0.8 ns with the M3 pairs beside the keep-out
     - +35.0 (layout tool)
     - 0
     - +8.2 (layout tool)
     - not read
     - 0 router
     - not recorded
     - route-10.rst
   * - signoff-ir-1
     - ``cf13f7d``, layout of route-11
     - power and IR drop at 1.25 GHz: 88.61 mW, 1.60% (VSS) and 1.84% (VDD)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not recorded
     - route-10.rst
   * - signoff-13
     - ``26ba306``, clean checkout
     - both grades' sign-off with ``--record``, SIGNOFF PASS each
     - +143.4 at 0.909 ns, +37.7 at 0.8 ns
     - 0
     - +7.6
     - not read
     - 0 judged
     - 12,530 (standard cells)
     - signoff-13.rst
   * - ci-idle-1
     - ``3850159``, clean clone
     - ``.ci/run`` with an empty HOME and nothing else running, passed in 727 s
     - not timed
     - not timed
     - not run
     - not read
     - not run
     - not recorded
     - README.md, release 2.0's table
   * - stall-netlist-1
     - ``cf13f7d``, netlists of route-11 (equal to signoff-13's)
     - the stall bench's two tests on the synthesized and the final netlist, zero delay: 4 of 4 passed
     - not timed
     - not timed
     - not run
     - not read
     - not run
     - not recorded
     - stall-benches.rst
   * - parent-trial-3
     - ``cf13f7d``, views of signoff-13's build
     - release 2.0's views read by a stand-in parent at both grades, a site net routed through the corridor
     - within 3.8 ps (setup) and 8.0 ps (hold, view pessimistic) of the block's own port timing
     - not timed
     - not run
     - not run
     - 0 router (parent)
     - not recorded
     - parent-trial.rst
   * - signoff-14
     - ``4c19db4`` (release 2.0), clean checkout
     - everything rebuilt, both grades' sign-off with the release bars and the record check, SIGNOFF PASS each
     - +143.4 at 0.909 ns, +37.7 at 0.8 ns
     - 0
     - +7.6
     - not read
     - 0 judged
     - 12,530 (standard cells)
     - signoff-14.rst
   * - base-1
     - ``4c19db4`` (release 2.0's RTL), spares inserted
     - detailed route, 2 M2 shorts under the east feed pair, not cleared by the ECO stage
     - +24.1 at global route
     - 0
     - +9.5 after the tree
     - 20 tracks
     - 2 router
     - not read
     - base.rst
   * - base-2, base-3
     - ``4c19db4``, placement blockages under the feed pairs before detailed placement
     - final
     - +21.5
     - 0
     - +9.2
     - 20 tracks
     - 0 router
     - not read
     - base.rst
   * - signoff-15
     - base-3's build, both grades, release 2.0's views
     - sign-off checks, stopped for the record run after 14 and 16 checks passed
     - slack 36 of 36 passed
     - 0
     - passed
     - not read
     - not reached
     - not read
     - base.rst
   * - base-4
     - ``4c19db4``, the blockages from global placement on
     - final
     - +26.9
     - 0
     - +8.7
     - 30 tracks
     - 0 router
     - not read
     - base.rst
   * - signoff-16
     - ``6cdeab8`` (release 2.1 base), clean checkout
     - everything rebuilt, both grades' sign-off with ``--record``, SIGNOFF PASS each
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns
     - 0
     - +8.5
     - 30 tracks (base-4)
     - 0 judged
     - 12,596 (standard cells)
     - signoff-16.rst
   * - m1-bench-1
     - the base with eco/rtl.patch and eco/tb.patch applied
     - patched bench on the patched RTL, both grades, 16 of 16 each; 8 of 8 planted faults caught
     - not timed
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - m1-layout-1
     - the base's final layout (run signoff-16) with eco/m1_change.txt
     - metal change 1's stage: 39 spares rewired, 37 base nets touched, cuts at M4 or below
     - not timed
     - 
     - 
     - 
     - 0 router, whole die
     - 12,596 (no cell added)
     - m1.rst
   * - m1-signoff-1
     - ``a2eab19``, change configuration at 1.1 GHz
     - sign-off trial; parasitics failed on 2 nets opened by mid-segment branches, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - m1-frozen-1
     - ``84fe7ae``, change configuration, ``--only frozen``
     - clock tree item failed on the 3 used spare flops as unlisted sinks
     - 
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - m1-frozen-2
     - ``84fe7ae`` with the 3 sinks under except
     - ``--only frozen``, 18 of 18 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - m1-signoff-2
     - ``84fe7ae``, change configuration at 1.1 GHz
     - sign-off trial; parasitics failed on 9 nets (doubled landing wires)
     - 
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - m1-views-1
     - ``ad49fe1``
     - metal change 1's hand-off views, committed as views-m1/
     - not timed
     - 
     - 
     - 
     - 
     - 
     - m1.rst
   * - signoff-17
     - ``b0a1902``, clean checkout
     - all four configurations with ``--record``; both change configurations SIGNOFF PASS; the base's wave lost with the machine
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns (change)
     - 0
     - +8.5
     - 
     - 0 judged
     - 12,596 (standard cells)
     - signoff-17.rst
   * - signoff-18
     - ``74c5d56``, clean checkout
     - ``make signoff`` with ``--release``: both change configurations SIGNOFF PASS (32 passed each); the base's wave stopped unfinished
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns (change)
     - 0
     - +8.5
     - 
     - 0 judged
     - 12,596 (standard cells)
     - signoff-18.rst
   * - ci-4
     - ``74c5d56``, clean clone
     - ``.ci/run`` with an empty HOME, beside run signoff-18's build: passed in 12.7 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-19
     - ``4949b51``, clean checkout
     - ``make signoff`` with ``--release``: all four configurations SIGNOFF PASS (change 32 passed each, base 31 each), make exited 0
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns (base and change)
     - 0
     - +8.5
     - 
     - 0 judged
     - 12,596 (standard cells)
     - signoff-19.rst
   * - ci-5
     - ``4949b51``, clean clone
     - ``.ci/run`` with an empty HOME on an otherwise idle machine, after run signoff-19: passed in 11.3 minutes (678 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - m1-keepout-1
     - ``9f035fa`` (release 2.1's stage), the change's layout of run m1-layout-1 rebuilt byte-equal
     - keep-out wiring check and abstract step on the change's layout: FAIL, 25 shapes of 7 nets on M2 to M4 in the keep-out
     - 
     - 
     - 
     - 
     - 
     - 
     - m1-keepout.rst
   * - m1-layout-2
     - ``6a6cb51``, the base's final layout (run signoff-16's DEF) with eco/m1_change.txt
     - metal change 1's stage with the base's routing obstructions in place: 986 wire elements, no wire below M5 in the keep-out
     - not timed
     - 
     - 
     - 
     - 0 router, whole die
     - 12,596 (no cell added)
     - m1-keepout.rst
   * - m1-views-2
     - ``6a6cb51``
     - metal change 1's hand-off views of m1-layout-2, committed as views-m1/
     - not timed
     - 
     - 
     - 
     - 
     - 
     - m1-keepout.rst
   * - signoff-20
     - ``946c4b3``
     - the change's two configurations with ``--record``: SIGNOFF PASS, 31 passed each
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns
     - 0
     - +8.5
     - 
     - 0 judged
     - 12,596 (standard cells)
     - signoff-20.rst
   * - signoff-21
     - ``5a2b3e0``, clean checkout
     - ``make signoff`` with ``--release``: all four configurations SIGNOFF PASS (change 32 passed each, base 31 each), record 17 of 17 each, make exited 0
     - +138.4 at 0.909 ns, +32.7 at 0.8 ns (base and change)
     - 0
     - +8.5
     - 
     - 0 judged
     - 12,596 (standard cells)
     - signoff-21.rst
   * - ci-6
     - ``5a2b3e0``, clean clone
     - ``.ci/run`` with an empty HOME, beside the build of run signoff-21: passed in 5.6 minutes (336 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-bench1
     - working tree: RTL of ``5d93d15``, benches, cases and extra benches as committed in ``176e586``
     - ``signoff run`` of lock, design, bench, coverage, mutants and faults with host_tb and the rounding run: coverage 99.04% and 99.37%, mutants 29 of 30 and 20 of 20; faults 5 of 7 (the two new ones then named the bench check)
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - signoff-faults1
     - as signoff-bench1
     - the faults check with the two new faults naming the coverage check: 5 of 7, each counted as a run that could not be judged
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - signoff-faults2
     - files of ``1da8919``
     - the faults check: 7 of 7, the two new faults caught by ``make host-bench`` and ``make rounding-bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - m1-bench-1
     - metal change 1's patched sources, configuration as in ``176e586``
     - ``signoff run`` of the change's lock, design, bench, coverage and mutants with host_tb and the rounding run: 5 of 5 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - ci-7
     - ``014bf8c``, clean clone
     - ``.ci/run`` with an empty HOME, with nothing else running after its first minute: passed in 7.3 minutes (439 s); coverage 99.04% and 99.37%, mutants 29 of 30 and 20 of 20 (437 s of it)
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - signoff-bench-1250-1
     - ``014bf8c``, run ci-7's clean clone
     - ``signoff run signoff/ascoli_rnnt_1250.toml`` of lock, design, bench, coverage, mutants and faults: 6 of 6 passed; coverage 99.04% and 99.37%, mutants 29 of 30 and 20 of 20, faults 7 of 7
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
   * - ci-8
     - ``4e7f235``, clean clone
     - ``.ci/run`` with an empty HOME, nothing else running: passed in 7.1 minutes (428 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - host-rounding.rst
