=========================
Ascoli-RNNT design review
=========================

Before design work, the plan was reviewed by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only the faults
they could show with a failing case (D1 to D19). After the plan was fixed, a
second review of the plan added R1 to R5. The fixes are part of *Ascoli-RNNT
specification* and *Ascoli-RNNT interface*.

Bench runs are the runs of the top-level testbench (``workload``, ``stalls``,
``core_reset``, ``fabric_reset``, ``row_reset``, ``dry``, ``ahb``, ``reload``,
``limit``, ``saturation``, ``stop``). The state of each row names the commit
or run in which the test was last seen to pass. Run signoff-6, release 1.0's release run, ran
every bench run on the RTL and on the synthesized and final netlists, and so did run signoff-14,
release 2.0's release run, in both configurations, and run signoff-21, release 2.1's release run, in
the base's two configurations and metal change 1's two.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - D1
     - A stall begins while a weight row is in flight. The macro output turns
       unknown at the first edge with its enable low. The frozen gather
       stage takes an unknown row after the stall and all accumulators go
       unknown. On the frame buffer an encoder write during the stall also
       replaces the output.
     - serious
     - Each macro port reads its last engine address again in the stall's
       last cycle, with encoder writes held off in that cycle. A stall lasts
       at least two cycles.
     - ``stalls`` (seeds 1 and 2), on RTL and netlist
     - passes on the RTL and on the synthesized and final netlists (signoff-6)
   * - D2
     - During a blank frame the joint operand is built from the frame-buffer
       output while the NPU writes the next frame into the single-port macro.
       The frame changes under the pass with no stall.
     - serious
     - The current frame is held in a 1,024-bit register loaded by four
       reads. Engine reads go before encoder writes, and the skid absorbs the
       delay.
     - ``stalls`` (seeds 1 and 2), beats arriving during scoring
     - passes (f1b64b8)
   * - D3
     - After a blank decision the next frame's read is issued at once, while
       the dry-buffer stall freezes only two or three cycles later. The read
       returns the slot's old frame (k-15). With an NPU slower than the
       engine this happens at almost every frame.
     - serious
     - The controller waits at a frame advance until the slot's registered
       complete flag is set, and the stall is raised from that wait.
     - ``dry``
     - passes (f1b64b8)
   * - D4
     - Each utterance starts with a predictor step on blank from the zero
       state, about 1,817 cycles against the 560-cycle blank bound.
     - serious
     - The step runs once at START. Its h, c and pred are kept and loaded in
       one cycle at each utterance start.
     - ``workload`` (blank figure counts each first frame)
     - passes, 534 cycles (f1b64b8)
   * - D5
     - ``rst_n`` falls shortly after an edge at which ``enc_valid`` and
       ``enc_ready`` are high. With a synchronous reset on ``enc_ready`` the
       NPU retires a beat at the next edge while that edge clears the skid.
       The DMA sees the same through ``sym_valid``.
     - serious
     - Replaced by the fix of R1. ``enc_ready`` and ``sym_valid`` are forced
       low from the synchronized reset, and no handshake completes at the
       edge where the reset clears the core.
     - ``core_reset``
     - passes (f1b64b8)
   * - D6
     - ``rst_n`` pulses between beats 1 and 2 of a frame while the NPU goes
       on sending. The cleared pointers take beat 2 as beat 0 of a new frame,
       and every later frame of the utterance is two beats off.
     - serious
     - New port ``enc_first``. After a core reset the ingress drops beats
       until a beat with ``enc_first``, and the cut utterance ends without
       an end-of-utterance word.
     - ``core_reset``
     - passes (f1b64b8)
   * - D7
     - An utterance ends with ``sym_ready`` low and the FIFO full, which sets
       the stall. The stall gates the weight store, a host row write is never
       done, and ``ahb_hreadyout`` stays low for good.
     - serious
     - The stall counts only inside an utterance. Weight accesses use their
       own macro enables outside the stall. Clearing ENABLE is always
       allowed, and the start state is computed again at START.
     - ``reload``
     - passes (f1b64b8)
   * - D8
     - The AHB write that completes a row lands in the ``hclk`` cycle in
       which ``rst_n`` falls. The fabric sees the core reset two or three
       edges later, answers OKAY, and the row is never written.
     - serious
     - The row-completing write is not posted. It ends in ERROR if the core
       enters reset first, and the row is then written once or not at all,
       so software writes it again. The windows around the reset are stated
       in the interface.
     - ``row_reset``
     - passes (f1b64b8)
   * - D9
     - Channels of 12 um leave 8 um rows between mirrored macros and a
       10.5 um strip between the keep-out and the wall. These rows get no
       taps, the nearest tap is over 30 um away, and their rails are cut off
       from the grid.
     - serious
     - Channels of at least 14 um with taps placed by script, a VDD and VSS
       strap pair over each channel, and a placement blockage on any strip
       under 14 um.
     - ``signoff run --early`` on the placed DEF, ``make check-floorplan``
     - passes: early run, floorplan check and the grid check (signoff-6)
   * - D10
     - An AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
       meets a slave still held by an internal synchronizer and gets OKAY
       with no effect.
     - minor
     - ``hresetn`` is released on an ``hclk`` edge by the system, used
       directly as a synchronous reset and timed as an ``hclk`` input.
     - ``fabric_reset``
     - passes (f1b64b8)
   * - D11
     - The 32-bit accumulator can never saturate, because 128 products of at
       most 2^14 stay within 2^21. Its saturation branches are unreachable.
     - minor
     - None needed. The requirements ask for saturating accumulators. The
       specification derives the bound, and coverage excludes the branches
       with that reason.
     - ``saturation`` for the reachable saturations
     - passes; coverage excludes the two unreachable branches (f1b64b8)
   * - D12
     - Synthesis merges registers that are equal from reset, and the stall
       copies and the operand copies become one flop each.
     - minor
     - The synthesis script keeps them by name.
     - ``make check-floorplan`` (stall and operand copies)
     - passes: 8 stall copies and 32 operand copy bits kept (place-5)
   * - D13
     - ``rst_n`` has no bound in functional mode, and timing is not clean.
     - minor
     - Bounded as an asynchronous input by a maximum delay and excluded from
       hold checks, with a written reason.
     - ``signoff run --early`` on the placed DEF
     - passes on place-5
   * - D14
     - A slot-release pulse from the frozen controller repeats in every
       stalled cycle, and the running ingress counts several releases.
     - minor
     - Every pulse from the engine to the ingress or egress is qualified
       with the stall. The stall inputs are registered and rise at fixed
       distances from these pulses, so no stimulus at the ports starts a
       stall in a release or push cycle.
     - ``limit`` (13 utterance starts with a full FIFO, stalls 2 to 11
       cycles after the end word push and 4 before the slot release),
       ``dry``, ``stalls``
     - open: the closest cases pass on the RTL and the synthesized and final
       netlists (stall-release). The stall bench (``tests/benches/stall_tb.sv``,
       run stall-benches) sweeps a full FIFO over 16 offsets around each slot
       release and a dry frame over 11 offsets; on the released timing no
       stall starts in a release or push cycle, so the qualification is still
       not exercised. With the FIFO condition moved 4 cycles late, 11 of 16
       stalls start in a release cycle, the bench passes, and it fails once
       the release qualification is removed as well. The stall bench also
       passes on the synthesized and final netlists of release 2.0 (run
       stall-netlist-1)
   * - D15
     - When the last frame reaches the symbols-per-frame limit, the
       end-of-utterance word can leave before the last symbol's word, whose
       log-softmax takes about 130 cycles.
     - minor
     - Words leave in decision order, and the end-of-utterance word waits
       for the log-softmax word. The predictor step after that symbol is
       skipped, because its state is never used.
     - ``limit``
     - passes (f1b64b8)
   * - D16
     - The requirement freezes every SRAM enable, but a frozen frame-buffer
       write port would deadlock a dry-buffer stall.
     - minor
     - The encoder write side and the symbol read side are interface logic
       and keep running. The specification states this reading and its
       reason.
     - ``dry``, ``stalls``
     - passes (f1b64b8)
   * - D17
     - Scan flops, buffers and the clock tree push the placed utilization
       past 54%.
     - minor
     - 54% applies at the floorplan with the synthesized netlist. The placed
       figure is reported.
     - ``make check-floorplan``
     - passes: 54.1% at the floorplan, 57.3% placed (place-5)
   * - D18
     - Each macro input needs about 50 ps of hold at every corner, and about
       700 hold buffers crowd the frame buffer's write pins.
     - minor
     - The macro clocks lead the registers by about 40 ps, which meets most
       of the hold, and placement leaves room for the buffers.
     - FF hold report after the clock tree
     - passes: hold +9.8 ps at FF over every endpoint, macro inputs included (signoff-6)
   * - D19
     - The predictor output register that the joint operand needs is missing
       from the unit list and the flop count.
     - minor
     - Added to the operand unit and to the estimate.
     - ``workload``
     - passes (f1b64b8)
   * - R1
     - The core reset is asserted asynchronously into the NPU and the DMA
       through ``enc_ready`` and ``sym_valid``, so a neighbour can see them
       change at any point of its cycle.
     - serious
     - The assertion is synchronized as well as the release, and both ports
       are forced low from the synchronizer output.
     - ``core_reset``
     - passes (f1b64b8)
   * - R2
     - A frame-buffer read repeated after a stall returns a newer frame's beat
       when the slot was released as the read was issued and the NPU wrote
       into it during the stall.
     - serious
     - A slot is released only after its fourth beat has been captured.
     - ``stalls`` (seeds 1 and 2), ``dry``
     - passes (f1b64b8)
   * - R3
     - ENABLE is cleared while the controller is stalled waiting for the
       first frame of the next utterance. The stalled controller never sees
       the command, and the engine never stops.
     - serious
     - Waiting for an utterance to start is not a stall.
     - ``stop``
     - passes (f1b64b8)
   * - R4
     - The replayed read in a stall's last cycle meets an AHB weight write on
       the same macro.
     - serious
     - Weight accesses are accepted only while the engine is idle, and a
       stall counts as busy.
     - ``ahb``, ``reload``
     - passes; an assertion also holds host row accesses out of every stall cycle (f1b64b8)
   * - R5
     - A fabric reset clears the enable bit while decoding is said to go on,
       which leaves the engine's enable undefined.
     - minor
     - The core keeps its own enable and configuration copy. CTRL reads 0
       while STATUS.ENABLED reads 1. After a core reset the engine stays
       disabled until ENABLE is written again.
     - ``fabric_reset``, ``core_reset``
     - passes (f1b64b8)

Release 1.1 review
==================

The area and power recovery of release 1.1 was reviewed by reading alone,
given the requirements, the whole plan and release 1.0's documents and RTL.
The review reported A1 to A6. The fixes are part of *Ascoli-RNNT
specification*, section "Clock gating".

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - A1
     - A FIFO push brings the output FIFO to three words during a gate pass,
       so the stall starts while the sequencer counts. The frozen state holds
       the performance counters' load condition at 1, so a group gate enabled
       by that condition alone advances them on every stall edge, and the
       frame register reloads from the frame buffer during a stall in its
       capture window.
     - serious
     - Every group gate of a core region takes its clock from the region's
       gated clock, so a stall closes it whatever its enable holds. The
       groups on the free clock that a stall freezes carry the stall term in
       their enables.
     - The gate wrapper's assertion ``group_closed_in_stall``, in every bench
       run on the RTL; ``stalls`` (seeds 1 and 2) and ``dry`` on the RTL and
       on the synthesized and final netlists, with PERF_SYMBOL 1,817 and
       PERF_BLANK 534 after the stalls; the fault
       ``faults/interval_gate_free_clock.patch``, which the stall run catches
     - passes: no assertion failed in any RTL run, the stall runs pass bit-exact on the RTL and both netlists with PERF_SYMBOL 1,817 and PERF_BLANK 534, and the sign-off caught the planted fault (signoff-8)
   * - A2
     - Two requantizer units instead of four lengthen the drain by 8 cycles,
       past the sequencer's drain count of 24, so the start state is saved
       before the last four predictor elements are written, and every
       utterance's first frame is scored with a wrong predictor output. Every
       decision also moves 8 cycles later.
     - serious
     - The four requantizer units stay.
     - ``workload``, ``limit`` and ``stop`` (the cut case) bit-exact; 1,817 and
       534 cycles
     - passes: bit-exact, 1,817 and 534 cycles (signoff-8)
   * - A3
     - The plan traced the scan hops' hold buffers to clock arrival
       differences between neighbours and counted on removing them. Release
       1.0's hold record shows a mean skew of 0.9 ps on those hops and their
       own slack of 0 to 10 ps, so reordering would remove few buffers.
     - serious
     - Hold buffers are not a target. The routed-cell target is derived from
       the synthesized saving (at least 8,000 fewer routed cells).
     - ``make hold-report`` on the release 1.1 layout beside route-3's, and
       the routed cells in the run record
     - done: 5,686 hold buffers on the 1.1 layout against route-5's 4,743 and route-3's 4,863; the rise lies on copies between clock groups (route-7, route-9)
   * - A4
     - A group gate whose enable lacks the group's synchronous reset leaves
       the configuration and performance registers uncleared by a core
       reset.
     - minor
     - Each gate's enable carries the group's reset terms, and the next value
       keeps the reset first.
     - ``core_reset``, ``fabric_reset``
     - passes: the reset assertions of ``host_port`` and ``seq_ctrl`` hold in every RTL run, and the sign-off caught the planted fault that leaves the reset out of the enables (signoff-8)
   * - A5
     - A 16-bit threshold leaves the cell's new h elements and gate buffers on
       enable multiplexers.
     - minor
     - The threshold is 8 bits.
     - run cells-2 (enable multiplexers by register)
     - done: 217 enable multiplexers left, none on a group of 8 bits or more (cells-2)
   * - A6
     - With the testbench locked, a check of the change cannot go into the
       bench.
     - minor
     - A check of the change is an assertion in the gate wrapper or a run of
       its own.
     - ``group_closed_in_stall``; the sign-off fault above; the abstract
       comparison (``make check-abstract``)
     - done (signoff-8)

Release 1.2 review
==================

The blank penalty of release 1.2 and its ECO were reviewed by reading alone,
given the requirements, the whole plan and release 1.1's documents, RTL,
testbench, sign-off configuration and flow. The review traced the address
decode, the configuration transfer, each reset alone, START with a live
configuration, stalls, ties, the floor at -32,768 and P at 0 and at 65,535
without finding a fault there. It reported E1 to E8, which lie in
verification, timing and the ECO's mechanics. The fixes are part of
*Ascoli-RNNT specification*, sections "Blank penalty", "Argmax stage 1" and
"Test", and of the ECO's flow and sign-off configuration
(``signoff/ascoli_rnnt_eco1.toml``). The ECO's bench is release 1.2's
testbench, run on the patched RTL and on the ECO's netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - E1
     - The bench already has twelve runs, the most that the sign-off takes,
       and only the workload case is decoded under random stalls. A
       thirteenth run for the penalty cases fails the ECO's design check, so
       the ECO could never sign off.
     - serious
     - P travels in the eighth word of a case's configuration file, which is
       0 in every case of release 1.1. Penalty cases are decoded inside the
       existing runs, and the bench keeps its twelve runs.
     - The ECO's bench with twelve runs. One ``stalls`` run and
       ``saturation`` decode penalty cases (a blank driven to the floor, a
       penalized blank that ties a symbol) bit-exact against the patched
       model, and ``ahb`` covers the register.
     - closed: twelve runs pass on the patched RTL and on the change's netlists (run signoff-11)
   * - E2
     - Logit 0 goes from requantizer unit 0's result register straight into
       the logit unit's stage-1 compare and select. A subtraction in series
       puts a second carry chain into that cycle, on a frozen placement and
       with no cycle to spare, because P = 0 must stay cycle-exact.
     - serious
     - Stage 1's slack is measured on release 1.1's database before the RTL
       patch is written. The compare takes v + P - l[0] through one
       carry-save row with the floor as a flag beside it, and
       max(-32768, l[0] - P) is formed in parallel for the store and the
       select's data input. No cycle is added.
     - Stage-1 slack at SS with extracted parasitics on release 1.1's
       database and on the ECO's (run eco-1), and the timing of the ECO's
       sign-off
     - closed: +199.3 ps before and +130.3 ps after in the layout tool (run eco-4, runs/eco-1.rst); the sign-off's slack passed in run signoff-11, setup +76.1 ps
   * - E3
     - Placed near ``link_config``, the 16 ``clk`` flops of the core copy
       would be stitched into chain 7, which is on ``hclk``, and the
       floorplan check fails a chain with flops on two clocks. The chain
       check and the scan flush read only release 1.1's build.
     - serious
     - Each new flop goes into a chain of its own clock next to its own
       group. BLANK_PENALTY and the ``link_config`` extension go into chain
       7, and ``cfg_penalty`` into the chain of the configuration copy.
     - The chain check and the scan flush through all eight chains on the
       ECO's database and netlist
     - closed: the chain check (19,418 flops, core chains of 2,630 to 2,650) and the scan flush through all eight chains passed on the change's database and netlist in run signoff-11
   * - E4
     - Unit 0 drains logits 32, 64 and 96 first in the later groups, as it
       drains logit 0 in the first, so a penalty on unit 0's first value
       penalizes them as well.
     - minor
     - Only the value that unit 0 drains first for the vocabulary matrix
       (drain index 0) is penalized.
     - Penalty cases bit-exact with logits 32, 64 and 96 untouched. A
       planted fault that penalizes them too must fail the bench.
     - closed: the planted fault every_unit_first fails both stall runs
   * - E5
     - The plan left open whether a read of the register gets ERROR while
       the engine runs, as a write does, and gave no exact format and range
       for its 16 bits.
     - minor
     - Reads always get OKAY, as those of LIMIT do. 16 unsigned bits with
       10 fraction bits are unsigned Q6.10 (UQ6.10), 0 to 63.999.
     - ``ahb``
     - closed: the ahb run passes on the patched RTL
   * - E6
     - New flops that the ECO names differently from the RTL are not matched
       by the listed qualified crossing and by equivalence.
     - minor
     - The new flops keep the RTL's names (``u_ahb_slave.penalty_q``,
       ``u_ahb_slave.link_config[145:130]``, ``u_host_port.cfg_penalty``).
     - The equivalence and crossing checks of the ECO's sign-off
     - closed: equiv and crossings passed with the RTL's names (run signoff-11)
   * - E7
     - Release 1.1's view entries compare ``views/`` with release 1.1's
       build, so the ECO's views cannot stand there.
     - minor
     - The ECO's views go in ``views-eco1/``, with their own rebuilt
       entries in ``signoff/ascoli_rnnt_eco1.toml``.
     - The view entries of the ECO's sign-off, and release 1.1's entries
       unchanged
     - closed: rebuilt passed 10 of 10 in run signoff-11
   * - E8
     - The sign-off's mutant draw rarely lands in a few hundred new cells,
       so the new logic can go untested. A repair that moves a placed start
       cell fails the frozen placement.
     - minor
     - The new logic gets planted faults of its own in ``faults/eco1/`` (the
       floor, the index-0 select, the core copy's reset). Repairs resize
       start cells only where they stand.
     - Each planted fault caught by the ECO's bench, and the [frozen]
       placement check of the ECO's sign-off
     - closed: the three planted faults fail the bench, and frozen found no start cell resized, moved or removed (run signoff-11)

Release 2.0 review
==================

The plan of release 2.0, the 1.25 GHz grade on one new layout, was reviewed
by reading alone, given the requirements and the whole plan. The review
recomputed the period, the port budgets, the cycle and time targets and the
energy per cycle, and reported F1 to F6. The fixes stand in the plan's
release 2.0 section, and the grade's locked limits carry F1 and F2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - F1
     - Port budgets scaled with the period (320 and 440 ps) would not hold,
       since the NPU's output and the route to the DMA do not get faster.
       With the DMA's 500 ps at 0.8 ns, the ``sym_ready`` path has 276 ps
       inside the block against the 306.8 ps that it uses at 1.1 GHz, and
       fails by 31 ps while both sign-offs pass.
     - serious
     - The grade keeps the 1.1 GHz delays: 365 ps on the encoder stream,
       500 ps on the symbol stream, 1,250 ps on the AHB-Lite port.
       ``sym_ready`` is on the list of known paths and should reach only a
       register and a select. The integration notes state the split.
     - The grade's sign-off timing with those budgets; the port paths by
       class in the trial's run record
     - closed: the budgets stand in ``constraints/func.sdc`` for both grades
       and in the integration notes (Clocks); run trial-1 read ``sym_ready``
       at +12.8 ps placed and +69.4 ps after a setup repair at placement, and
       the grade's sign-off met setup at 0.8 ns with these budgets (slack
       36 of 36 in runs signoff-12, signoff-13 and signoff-14); a stand-in
       parent read both grades' plain constraints and the views (run
       parent-trial-3)
   * - F2
     - The macros counted at 4 and 2 mW, the 1.1 GHz figures, although their
       clock pins switch on every edge, and the only IR remedy (a strap
       beside the keep-out) was ruled out by the frozen grid and abstract.
     - serious
     - The grade's limits count 4.55 and 2.28 mW. The M8 and M9 straps and
       pins stay; remedies below M8 that leave the corridor's tracks free
       come first, then lower density and no SLVT in the rows that the
       keep-out cuts.
     - The grade's IR figure on both rails; the IR map's worst point in the
       run record
     - closed: the worst point was 5.73% (VSS) and 3.65% (VDD) at a clock
       leaf buffer at the keep-out's west dead end (run signoff-12); an M3
       pair beside each edge of the keep-out took it to 1.60% and 1.84%,
       away from the keep-out (run signoff-ir-1, runs/route-10.rst), the
       same in the release run signoff-14
   * - F3
     - 73.8 pJ per cycle gives 81 mW at 1.1 GHz, not 80.
     - minor
     - The 1.1 GHz configuration holds power to at most 81 mW.
     - The goal ``power_mw`` at most 81 in ``signoff/ascoli_rnnt.toml``
     - closed: 78.48 mW at 1.1 GHz on the 0.8 ns layout, goal met (runs
       signoff-13 and signoff-14)
   * - F4
     - An added pipeline stage changes the cycle figures, so stall runs held
       to release 1.2's values would fail.
     - minor
     - The stall runs are held to the workload's figures and to the targets
       (at most 1,858 and 546 cycles), and the locked testbench reads the
       figures from the block.
     - The grade's goals ``bench_symbol_cycles`` and
       ``bench_blank_cycles``; the stall runs of the bench
     - closed: no stage was added, the workload and both stall runs read
       1,817 and 534 cycles, and the grade's goals passed (runs signoff-13
       and signoff-14)
   * - F5
     - Faster data cells make hold at FF harder, most on the address, enable
       and write data paths into the weight macros, which need 50 ps of
       hold.
     - minor
     - FF hold is read on those paths before SLVT is allowed on them, and
       hold buffers and FF hold slack are given by threshold voltage.
     - The trial's run record (paths into the weight macros at FF); hold
       buffers by threshold voltage against release 1.1's 5,686
     - closed: 4,688 hold buffers, all LVT (release 1.1: 5,686); at FF the
       worst hold path holds 8.2 ps with LVT cells alone, 17.4 ps through an
       SLVT cell and 11.6 ps through a macro (run route-11,
       ``make hold-by-vt``); run trial-1 read the macro input paths at FF
       before the repair
   * - F6
     - The testbench lock must be renewed from release 1.2's patched copy,
       and the planted faults of the penalty logic, which targeted the
       patched copy, would be lost with it.
     - minor
     - tb/ascoli_rnnt_tb.sv is release 1.2's testbench, equal to the locked
       copy. The three penalty faults target rtl/ and stand in the part that
       both configurations share.
     - ``signoff lock``; the faults check of both configurations
     - closed: ``signoff lock`` passes, and all five planted faults, the
       penalty's three among them, were caught in both configurations (runs
       signoff-13 and signoff-14)

Release 2.1 review
==================

The plan of release 2.1, a base with spare cells and a first metal-only
change on it, was reviewed twice by reading alone. The first review rastered
the rows from the floorplan script, searched route distances to the nearest
group on M1 to M4, and read the flow's hooks and the kit's clock routing
layers (G1 to G8). The second read the interface, the specification, the
host port, AHB-Lite slave, stall and sequencer RTL, the sign-off
configurations and release 1.2's ECO record, and looked for failures of the
change (H1 to H6). It found no fault in the register behaviour of STATUS[3]
or REVISION. The fixes stand in the plan's release 2.1 section.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - G1
     - The rows outside the macros, halos and keep-out cover 39,100 um2. On
       a square 25 um grid, rows along the wall's west face stay 37 to
       40 um from a group, and covering every row within 30 um takes 76 to
       88 groups (2.1% to 2.4% of placed cells).
     - serious
     - A staggered grid (50 um along a row of groups, rows 25 um apart,
       every other row shifted 25 um), with groups along the wall's face,
       the core's edges and two in each channel. Spares at most 2% of
       placed standard cells, tie cells not counted.
     - The floorplan check's spare count, groups and worst distance on the
       base, and its failing line with a wall-face or channel-end group
       removed
     - closed on the base: 61 groups, 1,377 spare cells, 1.89% of 72,667
       placed standard cells, worst reach 25.20 um (floorplan check, run
       signoff-16); the check failed at 44.33 um with the wall-face group
       ``spare_g29`` removed (``make check-floorplan-bad-spares``, in CI)
   * - G2
     - Clock nets route on M4 and up, so a spare flop a few rows from a
       leaf needs a vertical run on M5, which a metal-only change holds.
     - serious
     - A clocked spare gets a branch from a nearby leaf on M2 to M4, for the
       changed nets alone. The floorplan check reports each spare flop's
       distance to the nearest clock leaf sink.
     - That report on the base; the change's [frozen] layers check
     - closed: the base's report gives each spare flop's distance to a clock
       sink (worst 75.60 um, median 3.41 um, run signoff-16); the change's
       three clock branches start at M2 or M3 landings beside a sink of
       their leaf, 7.01, 8.78 and 12.41 um from the spare's clock pin (runs
       m1-layout-1 and m1-layout-2), and the change's [frozen] check holds
       V4 to V9 and M5 to M9 and the clock tree with those three flops as
       its listed new sinks (run signoff-20; it fails without the list, run
       m1-frozen-1)
   * - G3
     - The post-route ECO stage adds buffers, swaps and sizes cells, places
       every filler again and reroutes on M2 to M7, so it breaks the frozen
       base layers at its first use on the base.
     - serious
     - A metal-only stage that only rewires spares by name and routes only
       the new connections on M2 to M4, with every other net held from the
       DEF. Release 2.1 makes its first metal-only change on the base.
     - The change's sign-off under both grades with the [frozen] table
     - closed: ``make m1-layout`` (flow/m1_stage.py, flow/m1_route.tcl,
       flow/m1_check.tcl) makes metal change 1 on the base's final layout
       with no cell added, removed, resized or moved, and the change's
       sign-off at both grades holds its [frozen] table (run signoff-20)
   * - G4
     - Spares legalized in placement give the setup check an unclocked
       register warning on their tied clock pins, which stops CI before
       equivalence. Inserted in the stitching hook, they stop it on a clock
       net driven by a tie cell.
     - serious
     - The spares go in the hook after global placement, and the setup
       check passes that warning only when its pins are exactly the spare
       flops' clock pins, found by query.
     - CI on the base; the setup check failing on a design flop with its
       clock pin left open
     - closed: the setup check passed with 122 unclocked pins, all spare
       flop clocks (runs base-1 to base-4 and CI), and stopped with FLW-0941
       on ``u_ahb_slave.addr_q[10]`` with its clock pin open (``make
       check-setup-fault``, in CI)
   * - G5
     - Release 2.0 closes 0.8 ns with 37.7 ps to spare and 4,232 SLVT
       cells. An LVT x1 spare 30 um from a path costs about 50 ps, so a fix
       on the logit, requantizer or symbol egress paths could be
       impossible.
     - serious
     - Groups in SLVT-dense regions also hold SLVT twins of a NAND2, an
       inverter and a buffer, and stronger buffers.
     - The endpoints under 50 ps of setup slack at 0.8 ns by unit, on the
       base, in the run record
     - closed on the base: 7 dense groups with the twins; 153 endpoints
       under 50 ps against release 2.0's 51, most in the requantizer (run
       base-4, runs/signoff-16.rst)
   * - G6
     - The kit has no MUX2.
     - minor
     - A group holds AO22 cells and three inverters.
     - The spare count by master in the floorplan check
     - closed: every group holds the mix, counted by master in the
       floorplan check
   * - G7
     - With one interior group removed the reach check still passes at
       29 um, so it would not be seen to fail.
     - minor
     - The failing input removes a wall-face or channel-end group.
     - ``make check-floorplan-bad-spares``
     - closed: ``FAIL spare_reach: worst 44.33 um`` with ``spare_g29``
       removed, 1.80 um from the wall's west face (in CI)
   * - G8
     - The router's lowest layer is M2 and it runs only horizontally, so a
       tie net above M4 could not be rewired by metal alone.
     - minor
     - The tie nets route on M2 to M4 and never above M4.
     - The floorplan check on the final layout
     - closed on the base: the 122 tie nets have shapes on M1 to M4 and V1
       to V3 only (floorplan check on the final layout, run signoff-16)
   * - H1
     - The snapshot bit's spare flop joins a gated leaf with M5 wires and V4
       vias. Held, the clock pin stays open; routed again on M2 to M4, the
       leaf loses its M5 and V4 shapes. A net that loses a pin keeps held
       wiring on it, which LVS sees as a short.
     - serious
     - No existing net is routed again. A new pin gets a branch to an M2 or
       M3 landing of its net, a cut removes only the stub, and the stage
       lists every touched net with the layers its edit needs and stops
       before an edit reaches V4.
     - LVS and the [frozen] layers check in the change's sign-off at both
       grades; the run record's touched nets
     - closed: the stage routes no net of the base again; 29 branches land
       on M2 or M3 wires of their nets and two rejoin a tie net that the cut
       split, every cut stops at M4 or below, and the stage's table lists
       the 37 touched nets with their layers (run m1-layout-2); it stops on
       a cut that would reach V4 (``make m1-check-bad-cut``); LVS and the
       [frozen] layers check pass in the change's sign-off at both grades
       (run signoff-20)
   * - H2
     - The layout tool refuses to rewire a pin of a dont_touch instance, so
       the first rewire stops the stage.
     - serious
     - The stage clears dont_touch on exactly the spares that it uses and
       lists them.
     - The change's run record; the [frozen] check
     - closed: the stage clears dont_touch on exactly the 39 spares that it
       uses, lists them in ``build/m1/layout/spares_used.txt``, and keeps it
       on the 1,341 unused spare gates and ties (run m1-layout-2)
   * - H3
     - The sign-off's DRC judges a sample of the die's windows (143 of 714
       on release 2.0), so a spacing error on a new branch can pass.
     - serious
     - The router's DRC over the whole changed die is read at zero and
       recorded.
     - That report in the change's run record
     - closed: the router's check over the whole changed die reads 0
       violations, and the stage fails on any other count (run m1-layout-2,
       runs/m1-keepout.rst); it read 22 and then 2 on the stage's first attempts,
       before the stubs' dead ends were pruned and the short pieces patched
   * - H4
     - The bench already has the sign-off's most runs.
     - minor
     - STATUS[3] and REVISION are checked inside the existing stall,
       workload, reset and host bus runs.
     - The patched testbench in the change's sign-off
     - closed: the checks are in the patched bench, which passes on the
       patched RTL and the change's netlists at both grades, and the eight
       planted faults are caught in both change configurations (runs
       m1-bench-1 and signoff-20)
   * - H5
     - REVISION's read after a reset needs a wait rule.
     - minor
     - REVISION joins STATUS's decode and follows its wait rule, stated
       once in the interface.
     - The reset runs of the patched testbench
     - open in part: REVISION is decoded with STATUS, in the layout as well
       (its index is remapped to STATUS's, runs/m1.rst), and the patched
       bench times its wait after the fabric reset and a CTRL write in the
       change's sign-off (run signoff-20); its wait after a core reset is not
       timed, since the bench cannot see when CORE_RESET clears
   * - H6
     - The reach of the change's clock branches is not recorded.
     - minor
     - The change's run record gives the distances to the three leaves
       that it uses.
     - The change's run record
     - closed: 12.41 um to ``clknet_leaf_36_clk``, 8.78 um to
       ``clknet_leaf_2__022052_`` and 7.01 um to ``clknet_leaf_2__022050_``
       (runs m1-layout-1 and m1-layout-2, runs/m1.rst)
