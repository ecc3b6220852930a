# Ascoli-RNNT

Ascoli-RNNT is the RNN-T prediction and joint network engine of an on-device
speech recognition chip. It takes projected encoder frames from the
neighbouring NPU, decodes them greedily with a 64-wide LSTM predictor and a
128-symbol vocabulary, and streams the emitted symbols with their
log-probabilities to the chip's DMA. It is built as one flat ASAP7 hard macro,
`ascoli_rnnt`, with a 1.1 GHz core clock, a 400 MHz AHB-Lite configuration
port, one array of 32 INT8 multiply-accumulate lanes, eight 256x256 weight
macros and a 64x256 frame buffer.

![Placed layout](doc/images/ascoli_rnnt_place.png)

The picture is the placed design of run place-5, drawn by `make place` and
scaled by `make layout-picture`. The weight macros form the east wall, the
frame buffer sits at the west edge, and the dark square is the keep-out.

## Targets and results

The design is **not signed off**. It has been synthesized and placed; the
clock tree, routing, GDS and the whole sign-off run are still to come. The
figures come from commit `f1b64b8` and the runs named in the last column
(see runs/runs.rst).

| target | limit | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 909 ps (1.1 GHz) | WNS +17.2 ps, TNS 0 after placement, ideal clocks | place-5 |
| fabric clock | 2.5 ns (400 MHz) | met after placement, ideal clocks | place-5 |
| hold at FF | 8 ps uncertainty | not measured (no clock tree) | |
| symbol to next decision | at most 1,900 cycles | 1,817 | bench, workload |
| blank frame | at most 560 cycles | 534 | bench, workload |
| random-stall test, both streams | bit-exact against the model | passes, seeds 1 and 2, RTL only | bench, stalls |
| cells | about 48,000 | 78,562 synthesized, 19,788 flops (see runs/lanes.rst) | place-5 |
| outline | rectangle 1.6:1 at 54% utilization | 333.0 x 208.1 um, 54.1% at the floorplan, 57.3% placed | place-5 |
| keep-out 25 x 25 um at 40% / 55% | no cells, no routing below M5 | no cells inside; routing blockages on M1 to M4, routing not yet run | place-5 |
| routing layers | signal M1 to M7, supply M8 and M9 | flow limited to M7, supply pins on M9; not yet routed | place-5 |
| static IR drop | 3% per rail | not measured | |
| SLVT share | at most 28% of cells | 0% (all LVT) | place-5 |
| coverage | 90% of lines and branches | 98.8% lines, 99.2% branches | bench |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (commit `c82d2b7`) | mutants-3 |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, the sign-off command's source checks,
testbench and mutants, synthesis, floorplan and placement, the equivalence
check of the placed netlist against the RTL, the early constraint check and
the floorplan check.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, Verilator and
the machine's `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. Which tool runs each step, and their
versions, is in [tools/README.rst](tools/README.rst).

| folder | content |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level testbench and the macro models |
| model/ | the bit-exact Python reference model and the generators of tables and test cases |
| tests/cases/ | test cases written by model/gen_cases.py |
| constraints/ | one SDC for each mode |
| flow/ | floorplan, power grid, scan and placement scripts and settings |
| tools/ | tool-specific make include, synthesis script and notes |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and their records |

## Open items

- Clock tree, routing, GDS, hand-off views and a whole sign-off run have not
  been made, so hold, IR drop, DRC, LVS and routed timing are not measured.
- The synthesized netlist holds 78,562 cells against the requirements' figure
  of about 48,000 (runs/lanes.rst gives the reason for keeping 32 lanes).
- Two mutants survive that no port can show: the core's status request
  dropped a cycle early, and a weight macro's enable held on
  (runs/mutants.rst).
- The random-stall and reset runs have only been run on the RTL; the netlist
  runs belong to the whole sign-off run.
