# Ascoli-RNNT

Ascoli-RNNT is the RNN-T prediction and joint network engine of an on-device
speech recognition chip. It takes projected encoder frames from the
neighbouring NPU, decodes them greedily with a 64-wide LSTM predictor and a
128-symbol vocabulary, and streams the emitted symbols with their
log-probabilities to the chip's DMA. It is one flat ASAP7 hard macro,
`ascoli_rnnt`, with a core clock of 1.1 GHz or, from release 2.0, 1.25 GHz on
the same layout, a 400 MHz AHB-Lite configuration port, one array of 32 INT8 multiply-accumulate lanes, eight 256x256 weight
macros and a 64x256 frame buffer.

![Routed layout at 1.25 GHz](doc/images/ascoli_rnnt_final.png)

The picture is the routed layout of release 2.1's base at 0.8 ns (run
signoff-16's build, drawn by `make final` and scaled by `make
layout-picture`). The weight macros form the east wall in two rows, the
frame buffer sits at the south-west corner, and the keep-out for the die's
monitor site lies left of the wall's middle, with its corridor to the north
edge.

## Release 2.1: a metal-only change on a spare-cell base

Release 2.1 lays release 2.0 out again with groups of spare cells, signs
that base off at both grades, and then makes the block's first metal-only
change on it: STATUS[3] OUTPUT_STALLED and a read-only REVISION register at
0x10028 that reads 0x00002101 (doc/interface.rst). Release 2.1 is commit
`5a2b3e0`, and it is signed off: one `make signoff` with `--release` on a
clean checkout of it built the base and the change from the sources and
ended **SIGNOFF PASS** with the release bars in all four configurations
(run signoff-21, runs/signoff-21.rst). Later commits change no RTL,
constraint, layout script or view. They change documents and run records:
the README, the tools notes, a sentence of the integration notes on the
change's keep-out, a sentence each of the specification's Cycle budget and
the interface's Registers section, and the design review's run names. And
they add tests, which release 2.1's run did not include (Tests after
release 2.1, below): a host port bench and a rounding run of the stall
bench, listed as extra benches in the sign-off configurations; the rounding
case with its model check; and two planted faults with the make targets
that run them, for which scripts/bench_netlist gains `--rtl`.

Commit `4949b51`, signed off as release 2.1 before (run signoff-19), holds
a metal change 1 whose layout has wiring of seven nets on M2 to M4 inside
the monitor keep-out (run m1-keepout-1, runs/m1-keepout.rst). Do not use
its views-m1/ or the change's GDS, SPEF and netlist from its build. The base
is the same in both commits: its netlist, layout and views are byte-equal.

- **The base** is commit `6cdeab8`. Run signoff-16, `make signoff
  SIGNOFF_FLAGS=--record` on a clean checkout of it, ended **SIGNOFF PASS**
  in `signoff/ascoli_rnnt.toml` and `signoff/ascoli_rnnt_1250.toml`; its
  record is commit `3e45e35` (runs/signoff-16.rst). In the release run
  signoff-21 both ended SIGNOFF PASS with the release bars, 31 checks
  passed each.
- **Metal change 1** is commit `946c4b3`: its stage, which routes with the
  base's keep-out and corridor obstructions in place (from `6a6cb51`), its
  views (run m1-views-2) and its configurations. Run signoff-20, `signoff
  run --record` of the change's two configurations in that commit's build,
  ended **SIGNOFF PASS** in `signoff/ascoli_rnnt_m1.toml` and
  `signoff/ascoli_rnnt_1250_m1.toml`; its record is commit `5a2b3e0`
  (runs/signoff-20.rst). In the release run signoff-21 both ended SIGNOFF
  PASS with the release bars, 32 checks passed each.
- **The release run** signoff-21 took about 11 minutes to build, then about
  46 minutes for the change's two configurations side by side and about 43
  for the base's two.

![Spare groups and the spares that metal change 1 uses](doc/images/ascoli_rnnt_m1_spares.png)

The picture shows the 61 spare groups (red, widened to show at this scale)
among the logic (grey), with the weight macros, the frame buffer and the
keep-out; the four groups in green hold the 39 spares that metal change 1
uses (drawn by `make m1-picture` from run m1-layout-1's layout; run
m1-layout-2's draws the same, pixel for pixel). The two thin
gaps in the logic either side of the keep-out lie under the M3 feed pairs,
where no cell is placed.

### Tests after release 2.1

Two one-line faults in the RTL are shown by no bench but these
(runs/host-rounding.rst):

- **A transfer that meets a core reset.** tests/benches/host_tb.sv (top
  `host_tb`, run `reset_race`) sweeps the `rst_n` fall from 8 `hclk` cycles
  before to 10 after the address phase, at four phases of `clk`, across a
  word 7 write, a read miss and a CTRL write, and checks each OKAY or ERROR
  against its effect, the interface's six-edge window, the staged words, the
  read buffer and the AHB-Lite rules. At 0.909 ns 39 to 51 of each kind's 76
  points end in ERROR, 16 to 28 of them after waiting on the core. With the
  ERROR of a waiting transfer turned into OKAY
  (faults/hresp_okay_on_core_reset.patch) it reports 62 errors.
- **Requantizer ties.** tests/cases/rounding has power-of-two scales, so that
  exact ties of both signs are common in the gates, the projection and the
  logits (121 in its 22 frames); each of five tie faults of the model
  changes its words, which model/test_model.py checks. The stall bench's run
  `rounding` decodes it and compares all 29 words. With ties rounded toward
  zero (faults/requant_ties_toward_zero.patch) 7 words differ.

The sign-off configurations list both runs, so the coverage and mutant
checks run them (run signoff-bench1: coverage 99.04% of lines and 99.37% of
branches, mutants 29 of 30 and 20 of 20). The sign-off command counts a
failing extra bench in those checks as a run that could not be judged, not
as a catch (run signoff-faults1), so the two faults run their bench through
`make host-bench` and `make rounding-bench` (scripts/bench_netlist `--rtl`)
and are caught that way: planted faults 7 of 7 at both grades (run
signoff-faults2 on the files of commit `1da8919`, and run
signoff-bench-1250-1 on a clean clone of `014bf8c`). CI runs both benches
within `make bench`; it passed in 7.3 minutes on a clean clone of `014bf8c`
(run ci-7).

### The base

The base's RTL, model, testbench, cases, constraints and synthesis are
release 2.0's, and its synthesized netlist is byte-equal to release 2.0's
(SHA-256 `134d9441...b0f380` in both). The spares are inserted by the hook
after global placement (`flow/spares.tcl`), which finds the rows, macros,
halos, keep-out and blocked strips by query and sets the groups on a
staggered grid, 50 um apart along a row of groups and 25 um between rows of
groups, with groups along the wall's faces, the core's edges and two in each
channel. Each group holds two scan flops, four NAND2, four NOR2, two AOI22,
two OAI22, one XOR2, two AO22, three inverters and two buffers, and the seven
groups in regions that release 2.0 filled densely with SLVT cells add SLVT
twins of a NAND2, an inverter and a buffer, and two BUFx4. Every input is
tied, the outputs are open, and the tie nets route on M2 to M4. The rules
are in doc/specification.rst (Spare cells, Metal-only changes), and the
runs in runs/base.rst.

### Metal change 1

The change is written as patches to the RTL and the testbench in eco/, which
make applies to copies under build/m1; the base's sources and the locked
testbench stay as they are. `make m1-layout` takes the base's final layout
and rewires 39 spares of groups g38, g39, g42 and g53 (eco/m1_change.txt:
11 NOR2, 8 inverters, 7 AO22, 5 NAND2, 3 buffers, 3 scan flops, 2 AOI22),
with no cell added, removed, resized or moved. It cuts only the stubs to the
pins that move, routes each new load as a branch to an M2 or M3 landing of
its net and each new net on M2 to M4 with every other net held and with the
base's routing obstructions over the keep-out and the corridor in place,
and splices them into the base's DEF; it touches 37 of the base's nets,
every cut stops at M4 or below, and it stops on an edit that would reach V4.
The router's check over the whole changed die reads 0 violations, and no
wire of the change lies below M5 in the keep-out. `make signoff` checks the
change's layout and netlists as it checks the base's: the keep-out and
corridor wiring, the final floorplan and chains, the four-state reset check
and the stall bench on the netlists, and the abstract step stops on any
wire below M5 in the keep-out. The three used spare
flops are clocked by branches 7.01, 8.78 and 12.41 um long from sinks of
their leaves and join a scan chain of their own clock beside their group.
The stage is described in doc/specification.rst (Metal change 1), its
first run, each touched net with the shapes removed and added by layer, and
its trials in runs/m1.rst, and the run that routes it around the keep-out in
runs/m1-keepout.rst.

### Figures

Every figure comes from the record runs signoff-16 (the base) and
signoff-20 (the change) unless another run is named.

| figure | release 2.0 | release 2.1 target | base | metal change 1 | run |
|---|---|---|---|---|---|
| sign-off | PASS at both grades | SIGNOFF PASS with the release bars in all four configurations, one clean-checkout build | SIGNOFF PASS at both grades, recorded; with the release bars, 31 passed each | SIGNOFF PASS at both grades, recorded; with the release bars, 32 passed each | signoff-16, signoff-20; release: signoff-21, one clean-checkout build of `5a2b3e0` |
| synthesized netlist | 61,718 cells | byte-equal to 2.0's; at most 66,000 cells | byte-equal (SHA-256 `134d9441...`), 61,718 | patched RTL resynthesized for the proof: 61,529 | signoff-16, signoff-20 |
| spare cells | none | at most 2% of placed standard cells, every placed cell within 30 um of a group | 1,377 in 61 groups (7 dense), 1.89% of 72,667; worst 25.2 um | 39 used, 1,338 left | signoff-16, m1-layout-2 |
| cells added, removed, resized, moved | | all 0 | | 0, 0, 0, 0 ([frozen] goals) | signoff-20 |
| layers that differ from the base | | only M1 to M4 and V1 to V3 | | only M1 to M4 and V1 to V3 ([frozen]) | signoff-20 |
| setup slack at SS | +37.7 ps at 0.8 ns, +143.4 ps at 0.909 ns | every limit met | +32.7 ps at 0.8 ns, +138.4 ps at 0.909 ns | +32.7 ps, +138.4 ps | signoff-16, signoff-20 |
| setup endpoints under 50 ps at 0.8 ns | 51 | given by unit | 153 (requantizer 96, symbol egress 35, MAC array 18, LSTM cell 4) | not counted | base-4, `make setup-by-unit` |
| hold at FF, hold buffers | +7.6 ps, 4,688 | met | +8.5 ps, 4,104, all LVT | +8.5 ps, one spare buffer added to hold | signoff-16, signoff-20 |
| cycles per symbol and per blank frame | 1,817 and 534 | at most 1,858 and 546, bit-exact | 1,817 and 534 | 1,817 and 534 | signoff-16, signoff-20 |
| power at SS | 88.61 mW at 1.25 GHz, 78.48 mW at 1.1 GHz | at most 92 and 81 mW | 87.73 and 77.70 mW | 87.73 and 77.70 mW | signoff-16, signoff-20 |
| IR drop at SS, VDD and VSS | 1.84% and 1.60% (1.25 GHz) | at most 3% per rail | 1.76% and 1.89% (1.25 GHz), 1.57% and 1.71% (1.1 GHz) | 1.76% and 1.89% (1.25 GHz), 1.57% and 1.71% (1.1 GHz) | signoff-16, signoff-20 |
| SLVT share | 5.9% of 72,088 | at most 28% | 4.0% of 72,667 | the base's cells | signoff-16 |
| standard cell area | 12,530 um2 | at most 13,600 um2 | 12,596 um2 | 12,596 um2 | signoff-16, signoff-20 |
| routing | 0 router violations | clean | 0 router violations, 30 tracks of global overflow resolved | 0 router violations over the whole die | base-4, m1-layout-2 |
| keep-out of the monitor site | | no cells and no routing below M5 | none (keep-out wiring check) | none (keep-out wiring check, abstract step); 25 shapes of 7 nets in the layout of `4949b51` | signoff-16, m1-layout-2, m1-keepout-1 |
| CI | 12.1 min idle | at most 20 min idle, spares in the placed database | passed in 5.6 min (336 s) on a clean clone of `5a2b3e0` beside a release build (run ci-6); 11.3 min idle on `4949b51` (run ci-5) | | ci-6, ci-5 |

Open in release 2.1:

- REVISION's wait after a core reset is not timed: the bench cannot see the
  cycle in which the fabric's CORE_RESET clears, so only its value and
  response are checked there (design review finding H5, open in part). Its
  wait is timed after the fabric reset and after a CTRL write, which take
  the same decode branch.
- The equivalence checker of the tools notes gives no answer on the change's
  netlist against the patched RTL (tools/README.rst); the sign-off's own
  proof of the change's netlist against the resynthesized patched RTL
  passes in both change configurations (run signoff-20).
- The spares cost 5 ps of setup slack at 0.8 ns, and 153 endpoints lie
  within 50 ps against release 2.0's 51, most in the requantizer around the
  keep-out (runs/signoff-16.rst). A later metal-only change there has less
  room.
- The spare flops lie a median of 3.4 um but up to 75.6 um from the nearest
  clock sink (groups in the empty north-west corner), so a change that
  clocks one of those needs a long branch on M2 to M4. Metal change 1's
  three branches are 7.0 to 12.4 um long.
- No cell is placed under the M3 feed pairs beside the keep-out, which the
  plan does not list; without it the router left two shorts there (run
  base-1).
- The plan's spare share rests on the count of placed cells; the base has 61
  groups and 1.89%, judged on the routed layout, since the repair and hold
  stages add cells after the groups are placed.
- The sign-off's DRC judges the block alone, where a wire in the keep-out is
  legal, so the keep-out rests on the project's own checks: the keep-out
  wiring check on the DEF, the abstract step on the database and the final
  floorplan check, each run on the base and on the change and each seen
  failing on a bad input (`make m1-check-keepout-bad`).

## Release 2.0

Release 2.0 is one new layout of the block with release 1.2's function,
closed at 1.25 GHz (0.8 ns) in the frozen outline with release 1.1's pins,
and signed off twice on the same database: `signoff/ascoli_rnnt.toml` (the
1.1 GHz limits) and `signoff/ascoli_rnnt_1250.toml` (the 1.25 GHz grade's
limits). A parent takes either grade with the same abstract; only the plain
constraints differ (views/grade_1100 and views/grade_1250). The grades are
set out in doc/interface.rst (Speed grades) and doc/integration.rst (Clocks).

Release 2.0 is commit `4c19db4`, and it is signed off: both configurations
ended **SIGNOFF PASS** with the release bars in run signoff-14, on one
build from a clean checkout of that commit, with every figure equal to its
record (runs/signoff-14.rst). The figures were recorded by run signoff-13
with `--record` (commit `3850159`, runs/signoff.csv, runs/signoff-13.rst),
since the sign-off command refuses `--release` together with `--record`.
Up to commit `0d855c7`, later commits added only the stall bench on the
netlists (`make stall-netlist`, part of `make signoff`), the stand-in
parent's read of release 2.0's views and the manifest of the release build,
and changed the README, the run records, the integration notes and the
review's states. From there on, release 2.1's base changes the layout's
scripts, the views, the record and the configurations' view entries, so
release 2.0's layout builds from its own commit. Every figure below comes
from run signoff-14 unless another run is named.

What release 2.0 holds, and the checkout still does:

- Release 1.2's blank penalty is rolled into rtl/, model/, tb/ and
  tests/cases: they are release 1.1's with the change's patches applied, the
  testbench equals the locked copy, and the model regenerates the four
  penalty cases with the same data lines (only the header line differs). The
  change's own files (its patches, make include, configuration and views)
  left main; they stay in release 1.2's commit. The penalty's three planted
  faults target rtl/ and stand in both configurations.
- constraints/func.sdc takes the core clock per grade from CLOCK_GRADE (1100
  or 1250). The layout is built at 1250, and each sign-off configuration sets
  its grade in its modes. What both configurations share is in
  `signoff/ascoli_rnnt.common.toml`, and `make signoff` runs both side by
  side on one build.
- Synthesis and the layout's repairs take SLVT data cells; registers, clock
  gates and the clock tree stay LVT, which the floorplan check confirms on
  the final layout. Run trial-1 read the placed timing by path class and
  found that threshold swap and sizing close every class, so no path was cut
  in the RTL (runs/trial-1.rst). The egress cut prepared for `sym_ready` is
  described there and was not needed.
- The keep-out's dead-end rails are fed by an M3 pair beside each of its
  edges, which took the drop from 5.73% to 1.60% (runs/route-10.rst).
- The post-route ECO stage (`make eco`, flow/eco.tcl) sits between detailed
  routing and the final stage. It swaps cells on failing paths to SLVT, sizes
  where that is not enough, delays hold misses, places new cells with every
  start cell held and routes only the changed nets (runs/eco-stage.rst). On
  release 2.0's layout it found nothing to fix and passed the database
  through.
- A stall bench beside the locked testbench (tests/benches/stall_tb.sv, case
  tests/cases/stalls) sweeps stalls around slot releases and drops
  `sym_ready` at every offset after a handshake (runs/stall-benches.rst).
  `make stall-netlist` runs it on the synthesized and the final netlist; it
  passed 4 of 4 on release 2.0's netlists (run stall-netlist-1).
- A stand-in parent read release 2.0's views at both grades: every budgeted
  port's setup slack came within 3.8 ps of the block's own, hold up to 8.0 ps
  pessimistic, and a net of the monitor site routed through the corridor
  (run parent-trial-3, runs/parent-trial.rst).

| figure | release 1.2 | release 2.0 target | release 2.0 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at 1.1 GHz | SIGNOFF PASS with the release bars, both configurations, one database, clean checkout | SIGNOFF PASS with the release bars in both configurations on one clean-checkout build, every figure equal to its record | signoff-14 (record: signoff-13) |
| core clock | 0.909 ns | 0.8 ns, 24 ps setup uncertainty, ports at 365, 500 and 1,250 ps | setup +37.7 ps at 0.8 ns, +143.4 ps at 0.909 ns (SS) | signoff-14 |
| cycles per symbol and per blank frame | 1,817 and 534 | at most 1,858 and 546 | 1,817 and 534 (no stage added) | signoff-14, workload and stalls |
| time per symbol and per blank frame | 1,652 and 485 ns | at most 1,487 and 437 ns | 1,454 and 427 ns at 0.8 ns | from the cycles |
| power at SS on the workload | 77.3 mW at 1.1 GHz | at most 92 mW at 1.25 GHz, at most 81 mW at 1.1 GHz | 88.61 mW at 1.25 GHz (macros 70.14, leakage 2.41), 78.48 mW at 1.1 GHz | signoff-14 |
| synthesized cells | 60,854 | at most 66,000 | 61,718 | signoff-14 |
| standard cell area | 12,381 um2 (1.1) | at most 13,600 um2 | 12,530 um2 | signoff-14 |
| SLVT share | 0% | at most 28% of cells | 5.9% of 72,088 cells; registers, clock gates and tree LVT | signoff-14, floorplan check |
| IR drop at SS | 2.55% and 1.98% | at most 3% per rail, macros at 4.55 and 2.28 mW | 1.60% (VSS) and 1.84% (VDD) at 1.25 GHz; 1.41% and 1.64% at 1.1 GHz | signoff-14 |
| outline, pins, abstract | 68,836 um2 | equal | 68,836 um2; abstract equal to release 1.0's (417 pins, 11 layers) | signoff-14, abstract check |
| hold at FF, hold buffers | +6.4 ps, 5,686 | met, by threshold voltage | +7.6 ps; 4,688 hold buffers, all LVT; worst hold 8.2 ps on LVT-only paths, 17.4 ps through SLVT, 11.6 ps through a macro, over all 41,041 hold endpoints at FF | signoff-14; route-11 |
| clock tree | skew 42.1 ps | against 0.8 ns | latency 296.6 ps, skew 28.8 ps (3.6%), slew 24.7 ps, port skew 13.2 ps | signoff-14 |
| coverage, mutants, planted faults | 98.9% and 99.3%, 29 of 30 and 20 of 20, 5 of 5 | the bars, each fault caught in both configurations | 98.9% and 99.3%, 29 of 30 and 20 of 20, 5 of 5 in both | signoff-14 |
| CI | 41 min on a loaded machine | at most 20 minutes on an idle one | 12.1 min (727 s), passed, on a clean clone of `3850159` with nothing else running | ci-idle-1 |

## Release 1.2

Release 1.2 adds one function, a blank penalty register (BLANK_PENALTY,
0x1000C), as a functional change on release 1.1's routed layout. Greedy
decoding drops words when blank wins narrowly, so the blank's logit is
penalized before the argmax and the log-softmax: l[0] becomes
max(-32768, l[0] - P), with P in UQ6.10. With P = 0 the block behaves as
release 1.1 at its ports, cycle for cycle in functional mode. The register
and its rules are in doc/interface.rst, the arithmetic and the stage-1
timing form in doc/specification.rst.

![Cells added by the change on release 1.1's layout](doc/images/ascoli_rnnt_eco1.png)

The picture shows the cells that the change added (red) on the die, with the
weight macros, the frame buffer and the keep-out (run eco-4, drawn by `make
eco-picture` in release 1.2's commit): the penalty logic between the logit unit and the host port,
and the fabric register beside the AHB-Lite registers near the corridor.

In release 1.2's commit, release 1.1's RTL, testbench, model, test cases and
flow scripts stay as released, and `make final` builds release 1.1's routed
database from them. The change lived in eco/: patches of the RTL, the model and the
testbench, which make applies to copies under build/eco/src, and the
penalty logic that the layout change adds (eco/penalty_logic.v). `make
eco-final` runs `flow/eco.tcl` on release 1.1's final database and the
flow's final stage on its result. The script finds by name the registers,
gates and ports that the change touches, adds the synthesized penalty logic,
48 scan registers, one clock gate and its clock buffer, hands the changed next states to their
registers, clocks the new registers from their groups' clock leaves,
stitches them into chains of their own clock beside their groups, places
every new cell in free sites with every start cell held, repairs only the new
cells and nets, routes only the changed nets, and writes the database, DEF,
netlist, parasitics and GDS. Its sign-off configuration,
`signoff/ascoli_rnnt_eco1.toml`, includes the same locked limits, runs the
patched testbench on the patched RTL and on the change's netlists, proves
the change's netlist equal to the resynthesized patched RTL, and holds a
[frozen] table against release 1.1's routed DEF (ports, pins, pin order,
outline and placement). Its hand-off views were in views-eco1/. Since then the change is part of the
sources (see Release 2.0).

Release 1.2 is commit `6709e12`, and it is signed off: its configuration
ended **SIGNOFF PASS** with the release bars in run signoff-11, on a clean
checkout's build, with every figure equal to its record. Later commits
change only the README, the run records and the review's states. The
release runs are recorded in runs/signoff-11.rst. In
run signoff-11, `make signoff` on a clean checkout of commit `427943e`
rebuilt release 1.1 and the change and passed every check of the project's
own on both (scan flush through all eight chains, four-state reset check,
floorplan and chain check, keep-out and corridor wiring, plain constraints,
abstract). The sign-off command refused `--release` together with
`--record`, so the change's figures were recorded in a run of their own on
the same build, and its release run followed on that build from commit
`6709e12`. Release 1.1's configuration passed with the release bars from a
clean checkout of `33abb51` (run signoff-11a), whose release 1.1 sources,
scripts, views and record equal those of the release commit; its release
run in the signoff-11 build was stopped to give the change's run the cores.

| figure | release 1.1 | release 1.2 target | release 1.2 | run |
|---|---|---|---|---|
| sign-off, both configurations | SIGNOFF PASS | SIGNOFF PASS with the release bars, from a clean checkout | SIGNOFF PASS; release 1.1 SIGNOFF PASS | signoff-11, signoff-11a |
| placed cells moved | | 0 | 0, and none removed or resized | signoff-11, frozen |
| cells added | | at most 1,000, by class | 429: 358 of penalty logic, 48 scan registers, 1 clock gate, 1 clock buffer, 21 hold buffers | eco-4, signoff-11 |
| nets routed again | | | 586 | signoff-11, frozen |
| P = 0, every 1.1 case | bit-exact | bit-exact, cycle-exact, 1,817 and 534 | bit-exact on the patched RTL and the change's netlists, 1,817 and 534 | signoff-11, bench and gatesim |
| P other than 0 | | bit-exact on the new cases, random stalls included | bit-exact: narrow and wide in both stall runs, floor and tie in saturation | signoff-11, bench and gatesim |
| stage-1 setup slack at SS, extracted | +199.3 ps | given after, met | +130.3 ps | eco-4 (layout tool) |
| setup slack at SS | +75.0 ps | every limit met | +76.1 ps | signoff-11 |
| hold slack at FF | +6.4 ps | every limit met | +6.4 ps | signoff-11 |
| power at SS | 77.3 mW | every limit met | 77.3 mW (+0.02 mW) | signoff-11 |
| of it clock, sequential, combinational, macros | 4.2, 7.9, 3.4, 61.8 mW | | 4.2, 7.9, 3.5, 61.8 mW | signoff-11 |
| synthesized cells of the RTL | 60,632 | | 60,854 (patched RTL, the equivalence reference) | signoff-11 |
| abstract pins and openings | 417 pins, 11 layers | equal to 1.1's | equal | signoff-11, abstract check |
| IR drop at SS | 2.55% on VSS | at most 3% | 2.55% on VSS, 1.98% on VDD | signoff-11 |
| clock slew, skew, port skew | 28.1, 43.6, 24.2 ps | limits | 29.4, 42.1, 23.1 ps | signoff-11 |
| coverage | 98.8% lines, 99.2% branches | 90% | 98.9% lines, 99.3% branches | signoff-11 |
| mutants of the change's RTL | 29 of 30, 20 of 20 | the limits' bars | 29 of 30, 20 of 20; the status-request survivor of 1.1 | signoff-11 |
| planted faults | 2 caught | each caught | 5 of 5 caught: the three of the new logic and release 1.1's two | signoff-11, faults |
| CI | 9 min | at most 20 min, patched bench included | passed in 41 min on a clean clone beside the release run, at a load of 15 to 20; not timed on an idle machine | CI script on `6709e12` |

The change's runs are recorded in runs/eco-1.rst.

## Release 1.1

Release 1.1 takes the excess area and clock power out
of release 1.0 without changing what the block does or how a parent sees
it: every stored register group of 8 bits or more that loads under an enable
is clocked through a gate of its own (328 group gates), 162 flops that
always loaded 0 and the second copy of the weight write row are gone, and
the scan chains take each gate's registers together. The function is the same
cycle for cycle at the ports, and the ports, pins, abstract openings,
outline, keep-out, corridor, macros, power grid, constraints, modes and
corners are those of release 1.0.

Release 1.1 is commit `eb56129`. `make signoff` from a clean checkout of it
(run signoff-9) ended **SIGNOFF PASS** with the release bars, nothing open
and both pending lists empty, and its figures were then recorded with
`--record` on the same build (run signoff-10). The CI script passed on a
clean clone of it in 9 minutes. The figures
below come from run signoff-8, `make signoff` on the same sources, whose
build equals signoff-9's (the same synthesized netlist and final DEF) and
whose figures signoff-9 matched in all 17. The project's own checks (scan
flush through all eight chains, the four-state reset check on the RTL and
the final netlist, the floorplan check, the keep-out and corridor wiring
check, the plain constraints check and the abstract check against release
1.0) passed on both builds. Later commits change only run records, the
manifest of the views, the README and the tools notes.

| figure | release 1.0 (`f919dff`) | release 1.1 target | release 1.1 | run |
|---|---|---|---|---|
| synthesized standard cells | 77,794 | at most 68,000 | 60,632 | cells-2, signoff-8 |
| placed and routed standard cells, without fill and taps | 88,802 (route-5) | at least 8,000 fewer | 71,479 (17,323 fewer) | route-9, signoff-8 |
| power at SS, same workload | 97.7 mW | at most 88 mW | 77.3 mW | signoff-8 |
| of it clock | 9.9 mW | | 4.2 mW | signoff-8 |
| of it sequential | 22.4 mW | | 7.9 mW | signoff-8 |
| of it combinational | 3.6 mW | | 3.4 mW | signoff-8 |
| of it macros (stated) | 61.8 mW | | 61.8 mW | signoff-8 |
| setup slack at SS | +52.1 ps | at least +25 ps | +75.0 ps | signoff-8 |
| hold slack at FF | +9.8 ps | met | +6.4 ps | signoff-8 |
| cycles per symbol and per blank frame | 1,817 and 534 | unchanged | 1,817 and 534 | signoff-8, workload |
| die area | 68,836 um2 | 68,830 to 68,840 um2 | 68,836 um2 | signoff-8 |

The baseline of release 1.0 is recorded in runs/baseline-1.0.rst. Release
1.0 stays buildable from commit `f919dff`.

Every limit of the specification, with the figures of release 1.1:

| target | limit | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 909 ps (1.1 GHz) | setup slack +75.0 ps, extracted | signoff-8 |
| fabric clock | 2.5 ns (400 MHz) | met at every corner | signoff-8 |
| hold, FF corner | 8 ps uncertainty | hold slack +6.4 ps | signoff-8 |
| scan shift mode | 100 MHz | setup +5.38 ns | signoff-8 |
| port budgets, skew at port registers | 365, 500 and 1,250 ps | met, port skew 24.2 ps | signoff-8 |
| clock tree | slew at most 60 ps (typical) | 28.1 ps, skew 43.6 ps, latency 282 ps | signoff-8 |
| enables of the clock gates | timed by the gating check | worst +161.1 ps at SS | signoff-8 |
| symbol to next decision | at most 1,900 cycles | 1,817 | signoff-8, workload |
| blank frame | at most 560 cycles | 534 | signoff-8, workload |
| random-stall test, both streams | bit-exact against the model | passes on the RTL, the synthesized and the final netlist | signoff-8, stalls |
| stall and gates | no group gate opens in a stall | the gate wrapper's assertion holds in every RTL run; a gate on the free clock is caught | signoff-8, faults |
| cells | twice the planned 48,000 at most | 60,632 synthesized, 19,370 of them flops, nine macros | cells-2 |
| outline, frozen | 68,830 to 68,840 um2, 1.6:1 | 331.869 x 207.418 um, 51.2% at the floorplan, 54.3% placed | signoff-8, floorplan check |
| keep-out 25 x 25 um at 40% / 55% | no cells, no routing below M5 | none inside; corridor to the north edge free on M7 | signoff-8, keep-out check |
| pins and abstract openings | those of release 1.0 | equal (417 pins, 11 layers) | signoff-8, abstract check |
| routing layers | signal M1 to M7, supply M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | signoff-8 |
| static IR drop at SS | 3% per rail | 2.55% on VSS (16.0 mV), 1.98% on VDD (12.5 mV) | signoff-8 |
| SLVT share | at most 28% of cells | 0% (all LVT) | floorplan check |
| DRC, LVS | no marker beyond a stock block's | 0 markers judged, LVS clean | signoff-8 |
| coverage | 90% of lines and branches | 98.8% lines, 99.2% branches | signoff-8 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff-8 |

Figures that rest on the SRAMs' typical-only timing views and stated power
(paths into and out of the macros, power, IR drop) are estimates. The DRC
deck judged 143 of the die's 714 windows; LVS traces metal to the cells' and
macros' pins, with no device extraction; ASAP7 has no antenna rules; 303 of
60,580 compare points of the RTL check rest on 20,000 random cycles rather
than a proof.

## Closed and open

Closed in release 1.1: the load-enable clock gates with their stall and
reset rules (design review findings A1 and A4, each with an assertion in the
RTL and a planted fault that the sign-off catches); the constant flops and
the second write row; the trace of the inverters around the QN-only flops
(run inverters-1: no setting of synthesis removes them, and the one that
saved cells on release 1.0's RTL costs 853 on 1.1's); scan chains stitched by
clock group, which keeps the hold buffers near release 1.0's (runs route-6
and route-7); pins held where release 1.0 put them; committed hand-off views
that the sign-off compares with a fresh build; the layout flow's own IR drop
analysis left out, since only the sign-off has the workload's power.

Closed since release 1.2: the change is rolled into the sources, and the
model test decodes every case folder in one run (the copy that hid the
penalty cases from release 1.1's test is gone); the four-state reset check
runs on the RTL that ships, in CI too (`make reset-xcheck-rtl`); the planted
faults of the penalty logic target rtl/ and stand in both configurations; the
plain constraints are written in a fixed order, every run of one command
sorted by its objects, and the sign-off's rebuilt check was seen failing on
a copy with the two SRAMs' derates swapped and passing once they were
restored (runs signoff-rebuilt-1 and -2, runs/views-2.rst); the synthesis
log's message codes are read only in tools/ (the flow's include that read
them is rewritten as the post-route ECO stage).

Closed in release 2.1's base: the Liberty views are written for each speed
grade, so that the minimum period of `clk` is exact at each (776.4 ps at
1.1 GHz against 773.1 ps at 1.25 GHz at the slow corner in the base's
views, run signoff-16; the two grades' views differ nowhere else), and each
configuration compares its own grade's views.

Open in the tests after release 2.1:

- The core's own refusal of a weight access (host_port's `~eng_idle`
  branch, which sets `link_error`) is reached by no bench, and so neither
  is the `link_error` half of the condition in ahb_slave's `S_CORE` state;
  host_tb exercises only its core-reset half. By reading the RTL, not by a
  proof, it cannot be reached from the ports: the fabric launches a weight
  access only when its snapshot shows the engine disabled, which the core
  reports only once the engine is idle; the engine leaves idle only on a
  CTRL write, after which the fabric waits for a fresh snapshot; and a
  stall ends within two `clk` cycles of the engine going idle, before the
  snapshot and then the request have crossed between the clocks. The
  coverage report lists host_port's branch as uncovered.
- Not every check of host_tb has been seen to fail. Faults planted in
  scratch copies and not kept (a late reset notice, a one-cycle ERROR, an
  unknown `ahb_hresp`, a read buffer left valid, staged words cleared, and
  the OKAY above) failed the checks that they aim at. None failed the check
  that an ERROR word 7 write leaves no row written in part, nor the one
  that judges a reset falling on the edge of the address phase by the
  interface's window; the other checks were not each tried.
- host_tb sweeps the `rst_n` fall only, not its rise against the 11- and
  17-edge windows, and runs on the RTL only. The rounding run also runs on
  the RTL only: `make stall-netlist` keeps the release and egress runs.
- As extra benches, both count in the coverage and mutant checks but not at
  a release, like the stall bench's other runs.

Open in release 2.1's base:

- The spares cost 5 ps of setup slack at 0.8 ns, and 153 endpoints lie
  within 50 ps against release 2.0's 51, most in the requantizer around the
  keep-out (runs/signoff-16.rst). A metal-only change there has less room.
- The spare flops lie a median of 3.4 um but up to 75.6 um from the nearest
  clock sink (groups in the empty north-west corner), so a change that
  clocks one of those needs a long branch on M2 to M4.
- No cell is placed under the M3 feed pairs beside the keep-out, which the
  plan does not list; without it the router left two shorts there (run
  base-1).

Open for release 2.0:

- The Liberty views and plain constraints rest on the SRAMs' typical-only
  timing views and stated power, so those figures are estimates.
- The bench's twelve runs take 74 to 96 s in all, against the sign-off
  command's advice of 40 s, and the stall bench adds about 20 s. CI took
  12.1 minutes on an idle machine (run ci-idle-1: `.ci/run` on a clean
  clone of `3850159`, with an empty HOME and nothing else running), of
  which the mutant check took about 7.5 minutes.
- Finding D14 stays open: the stall bench sweeps stalls around every slot
  release, but on the released timing no stall starts in a release or push
  cycle, so the qualification is still not exercised (runs/stall-benches.rst).
- The stall bench counts in the sign-off command's coverage and mutant
  checks but, as an extra bench, not at a release; the release's coverage
  figures are the locked testbench's alone. On the netlists it runs with
  zero delay (`make stall-netlist`), after release 2.0's commit.
- The post-route ECO stage swaps every LVT data cell on a path under its
  10 ps margin (2,508 where 1,843 sufficed for 0 ps in a scratch trial), and
  whenever it places a cell it removes and places every filler again, so the
  GDS changes beyond the edit (runs/eco-stage.rst). It found nothing to fix
  on release 2.0's layout.
- The abstract leaves the SLVT implant layers out of its obstructions, so
  that it stays equal to release 1.0's. The plan says the abstract is
  unchanged; written whole, it would gain obstructions on SLVTN and SLVTP
  with the same openings.
- The plan says that with P = 0 the block is the same as release 1.1 at its
  ports cycle for cycle. That holds in functional mode only: a transfer to
  0x1000C gets OKAY where release 1.1 gave ERROR, and chain 7 and the chain
  of the configuration copy are longer in shift mode.

Open from release 1.1:

- The synthesized netlist holds 61,718 standard cells at 0.8 ns (run
  route-10; 60,632 in release 1.1) against the requirements' estimate of
  about 48,000. Much of the difference lies in the inverters
  that the QN-only scan flops need (7,833, run inverters-1); the inverting
  multiplexer cells that would take them in exist only in the barred
  fractional drives.
- One mutant survives (signoff-8): the core's status request dropped a cycle
  early. No port or macro pin shows it, and the bench may not reach inside
  the design, so no bench rule can catch it.
- The final netlist is handed over but not committed, because the
  requirements keep netlists out of the repository; its checksum is in
  views/MANIFEST.
- Only a stand-in parent has read the views (runs parent-trial-1 to
  parent-trial-3, the last on release 2.0's views at both grades). It had no
  power grid and did not time shift mode. The abstract equals 1.0's.
- The block's own IR drop leaves the rest of the chip's 3% to the chip's
  grid. The M3 pairs beside the keep-out took its worst point off the
  keep-out's dead-end rails (run signoff-ir-1).
- The monitor corridor and the frozen outline came after the design review
  and have had no review of their own.
- The requirements accept 16 lanes with doubled cycle bounds, but the locked
  goals keep 1,900 and 560 cycles. With 32 lanes built, the goals are right
  for the design.
- The requirements ask for a 54% starting utilization. The outline was fixed
  at 54% for release 1.0's netlist and stays, so release 2.0 starts at 51.4%
  in it (release 1.1 at 51.2%), and the floorplan check holds it to at most 55%.
- The plan's test_mode "bypasses the core reset synchronizer". With every
  reset synchronous the bypass is not needed and fails the crossing check, so
  test_mode holds the core reset register clear instead.

## Hand-off

The abstract, and for each speed grade the Liberty views of the three
corners and the plain constraints of each mode and corner (views/grade_1100
and views/grade_1250), and the manifest are committed in views/, and the
sign-off compares each with a fresh build: both configurations compare the
abstract, and each its own grade's Liberty views and plain constraints. The
GDS, the SPEF and the final netlist are not kept in the repository. They are
handed over from the release build as `build/views/ascoli_rnnt.gds`,
`ascoli_rnnt.spef` and `ascoli_rnnt.v`, and views/MANIFEST gives the SHA-256 of each with the run
and commit that built them. `make views` rebuilds all three from a checkout
of the release; a rebuilt GDS differs from the handed-over file only in the
dates of its library and structure records, so its checksum differs too.
views/release-1.0/ascoli_rnnt.lef is release 1.0's abstract, against which
`make check-abstract` holds every later one. The integration notes are in
doc/integration.rst.

Metal change 1's views are committed in views-m1/, laid out as views/ (the
abstract, each grade's Liberty views and plain constraints, and the
manifest), and the change's two configurations compare them with a fresh
build. Its abstract has the base's content; its Liberty views and plain
constraints carry the change's paths on `hclk`. A parent that takes the
change reads views-m1/ at both grades, and the GDS, SPEF and netlist of
`build/views-m1` (doc/integration.rst, Metal change 1).

Release 1.2's views were committed in views-eco1/ of its commit, and its
GDS, SPEF and netlist were handed over from `build/eco/views`. Its abstract
equals release 1.1's.

Each release builds and signs off from its own commit, with the `signoff`
command and the ASAP7 platform installed and the locked limits beside the
checkout as the sign-off command expects:

| release | commit | build and sign off | configurations |
|---|---|---|---|
| 1.0 | `f919dff` | `git checkout f919dff && make signoff` | `signoff/ascoli_rnnt.toml` |
| 1.1 | `eb56129` | `git checkout eb56129 && make signoff` | `signoff/ascoli_rnnt.toml` |
| 1.2 | `6709e12` | `git checkout 6709e12 && make signoff` (builds release 1.1's layout, then the change on it) | `signoff/ascoli_rnnt_eco1.toml`, then `signoff/ascoli_rnnt.toml` for release 1.1 |
| 2.0 | `4c19db4` | `git checkout 4c19db4 && make signoff` (builds the layout once and signs it off at both grades side by side) | `signoff/ascoli_rnnt.toml` and `signoff/ascoli_rnnt_1250.toml` |
| 2.1 | `5a2b3e0` (base `6cdeab8`, recorded in `3e45e35`; change `946c4b3`, recorded in `5a2b3e0`) | `git checkout 5a2b3e0 && make signoff` (builds the base's layout and metal change 1 on it, then signs off the change's two configurations side by side and then the base's two) | `signoff/ascoli_rnnt_m1.toml` and `signoff/ascoli_rnnt_1250_m1.toml`, then `signoff/ascoli_rnnt.toml` and `signoff/ascoli_rnnt_1250.toml` |

`make final views` at each commit builds only the layout and views
(`make eco-final eco-views` for release 1.2's change, `make m1-layout
m1-views` for release 2.1's). The views in views/ are those of release 2.1's
base (run signoff-16), and those in views-m1/ metal change 1's (run
m1-views-2); release 2.0's stay in its commit.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test over every case, the four-state reset check of
the RTL, the sign-off command's source checks, testbench, coverage and
mutants, then synthesis, floorplan and placement at the 1.25 GHz grade, the
equivalence check of the placed netlist against the RTL, the early
constraint check against the 1.25 GHz grade's limits and the floorplan
check. `make signoff` builds everything to GDS and the hand-off views, runs
the project's own checks and then the whole sign-off run; it runs outside
CI. `make views` builds the hand-off views, `make parent-trial` reads them
as a stand-in parent, `make update-views` copies a fresh build of the views
into views/, `make check-abstract` compares the abstract with release
1.0's, `make check-floorplan-final` checks the final layout's floorplan,
chains and thresholds, `make eco` runs the post-route ECO stage, and `make
cell-report`, `make hold-report` and `make hold-by-vt` give the cell, hold
buffer and hold-by-threshold breakdowns. `make spare-count` lists the spares
of every stage's database, `make setup-by-unit` counts the setup endpoints
under 50 ps by unit, `make spare-picture` draws the spare groups, and `make
check-floorplan-bad-spares` and `make check-setup-fault` show the floorplan
check and the placement hook failing on a bad input. `make host-bench` and
`make rounding-bench` run host_tb and the stall bench's rounding run on the
RTL, as two planted faults of the sign-off do. `CLOCK_GRADE=1100` on make's command line builds against
the 1.1 GHz grade instead.

Metal change 1 has targets of its own: `make m1-sources` patches copies of
the sources under build/m1, `make m1-synth` synthesizes the patched RTL,
`make m1-layout` runs the metal-only stage on the base's final layout, `make
m1-views` and `make m1-update-views` build and copy its views, `make
m1-scan-flush` runs the scan flush on its netlist, `make m1-check-keepout`
and `make m1-check-floorplan-final` check its keep-out wiring and its final
floorplan, `make m1-reset-xcheck` and `make m1-stall-netlist` run the
four-state reset check and the stall bench on its RTL and netlists, `make
m1-picture` draws the spares that it uses, `make m1-check-bad-cut` shows
the stage refusing a cut that reaches V4, and `make m1-check-keepout-bad`
shows the keep-out checks failing on a planted wire and on a database
without the obstructions. `make signoff` builds the base and the
change and runs all four configurations.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD,
OpenSTA, Verilator, KLayout and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Which tool
runs each step, and their versions, is in [tools/README.rst](tools/README.rst).

| folder | content |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level testbench and the macro models |
| model/ | the bit-exact Python reference model and the generators of tables and test cases |
| tests/cases/ | test cases written by model/gen_cases.py |
| tests/benches/ | benches beside the top-level testbench: the stall bench and the host port bench |
| constraints/ | one SDC for each mode, with the core clock per speed grade |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and view scripts and settings |
| integration/ | the stand-in parent that reads the views |
| views/ | the committed hand-off views and release 1.0's abstract |
| views-m1/ | metal change 1's committed hand-off views |
| eco/ | metal change 1: its patches, planted faults, change list, make rules and checks |
| faults/ | deliberate faults that the sign-off plants to show that the assertions and benches catch them |
| tools/ | tool-specific make include, synthesis scripts and notes |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configurations of both grades, their shared part and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and their records |
