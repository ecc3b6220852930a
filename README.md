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

The design is **not signed off**. The last whole sign-off run (signoff-2)
ended SIGNOFF FAIL on the power grid's vias in the DRC deck and on RTL and
bench items that have been fixed since (runs/signoff-2.rst). Its figures
come from the RTL of commit `f1b64b8` laid out with the flow of commit
`3e744c6`; the bench figures come from commit `34fccf9`. runs/runs.rst has
every run.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 909 ps (1.1 GHz) | setup slack +48.4 ps, extracted | signoff-2 |
| fabric clock | 2.5 ns (400 MHz) | met at every corner | signoff-2 |
| hold at FF | 8 ps uncertainty | hold slack +8.5 ps | signoff-2 |
| port budgets and skew at port registers | 365, 500, 1,250 ps | met, port skew 15.3 ps | signoff-2 |
| symbol to next decision | at most 1,900 cycles | 1,817 | bench, workload |
| blank frame | at most 560 cycles | 534 | bench, workload |
| random-stall test, both streams | bit-exact against the model | passes on the RTL, seeds 1 and 2; netlist runs open | bench, stalls |
| cells | about 48,000 | 78,553 synthesized, 19,788 flops (runs/lanes.rst) | signoff-2 |
| outline | rectangle 1.6:1 at 54% utilization | 333.0 x 208.1 um, 54.1% at the floorplan, 58.2% routed | signoff-2 |
| keep-out 25 x 25 um at 40% / 55% | no cells, no routing below M5 | no cells and no wire below M5 inside | route-2 |
| routing layers | signal M1 to M7, supply M8 and M9 | signals on M2 to M7, supply straps on M8 and M9, pins on M9 | signoff-2 |
| static IR drop | 3% per rail | 2.07% (14.5 mV) at 105.6 mW | signoff-2 |
| SLVT share | at most 28% of cells | 0% (all LVT) | place-6 |
| DRC | no marker beyond a stock block's | 54,485 markers in the grid's via stacks | signoff-2 |
| LVS | clean | clean | signoff-2 |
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

- The power grid's via stacks break three rules of the DRC deck (V6.S.1-2-3,
  M7.W.2, M6.W.2), 54,485 markers in signoff-2.
- The fixes for signoff-2's gate-level, RTL, crossing and structure items
  have not yet been through a whole sign-off run.
- The synthesized netlist holds 78,553 cells against the requirements'
  figure of about 48,000 (runs/lanes.rst gives the reason for keeping 32
  lanes).
- Two mutants survive that no port can show: the core's status request
  dropped a cycle early, and a weight macro's enable held on
  (runs/mutants.rst).
- The hand-off views are built by `make views` but have not been used by a
  parent level.
- `make signoff` rebuilds and runs the whole sign-off outside CI; CI stops at
  placement.
