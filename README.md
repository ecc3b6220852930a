# Ascoli-RNNT

Ascoli-RNNT is the RNN-T prediction and joint network engine of an on-device
speech recognition chip. It takes projected encoder frames from the
neighbouring NPU, decodes them greedily with a 64-wide LSTM predictor and a
128-symbol vocabulary, and streams the emitted symbols with their
log-probabilities to the chip's DMA. It is built as one flat ASAP7 hard macro,
`ascoli_rnnt`, with a 1.1 GHz core clock, a 400 MHz AHB-Lite configuration
port, one array of 32 INT8 multiply-accumulate lanes, eight 256x256 weight
macros and a 64x256 frame buffer.

![Routed layout](doc/images/ascoli_rnnt_final.png)

The picture is the routed design of run route-3, drawn by `make final` and
scaled by `make layout-picture`. The weight macros form the east wall in two
rows, the frame buffer sits at the south-west corner, and the keep-out lies
left of the wall's middle, crossed only by wires on M5 and above.

## Targets and results

`make signoff` on commit `accb7c6` ended **SIGNOFF PASS** (run signoff-3:
28 checks passed, six not applicable). The scan flush and the four-state
reset check passed in the same run, and the floorplan and keep-out checks
passed on the same build. A second `make signoff` from a clean checkout of
`fcf4d27` (run signoff-4) rebuilt everything and reproduced every figure,
again SIGNOFF PASS. The figures below come from that run unless another is named
(runs/runs.rst has every run, runs/signoff-3.rst the report's lines). The
RTL has been frozen since commit `34fccf9`.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 909 ps (1.1 GHz) | setup slack +60.1 ps, extracted | signoff-3 |
| fabric clock | 2.5 ns (400 MHz) | met at every corner | signoff-3 |
| hold, FF corner | 8 ps uncertainty | hold slack +8.1 ps | signoff-3 |
| scan shift mode | 100 MHz | setup +5.3 ns, hold +8.1 ps | signoff-3 |
| port budgets, skew at port registers | 365, 500 and 1,250 ps | met, port skew 13.7 ps | signoff-3 |
| clock tree | slew at most 60 ps (typical) | 23.7 ps, skew 31.8 ps, latency 260 ps | signoff-3 |
| symbol to next decision | at most 1,900 cycles | 1,817 | signoff-3, workload |
| blank frame | at most 560 cycles | 534 | signoff-3, workload |
| random-stall test, both streams | bit-exact against the model | passes on the RTL, the synthesized and the final netlist | signoff-3, stalls |
| cells | about 48,000 | 77,794 synthesized, 19,788 flops (runs/lanes.rst) | signoff-3 |
| outline | rectangle 1.6:1 at 54% utilization | 331.9 x 207.4 um, 54% at the floorplan, 58.3% routed | signoff-3 |
| keep-out 25 x 25 um at 40% / 55% | no cells, no routing below M5 | none inside | route-3, check_floorplan |
| routing layers | signal M1 to M7, supply M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | signoff-3 |
| static IR drop | 3% per rail | 1.79% (12.5 mV) on VDD and VSS | signoff-3 |
| power | (reported) | 105.1 mW, 61.8 mW of it macros | signoff-3 |
| SLVT share | at most 28% of cells | 0% (all LVT) | check_floorplan |
| DRC, LVS | no marker beyond a stock block's | 0 markers judged, LVS clean | signoff-3 |
| coverage | 90% of lines and branches | 98.9% lines, 99.3% branches | signoff-3 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff-3 |

What the run leaves out, as its report says: the SRAMs have typical timing
views only and no power model beyond the stated 4 mW and 2 mW, so paths into
the macros, power and IR drop are estimates; the DRC deck ran on 143 of the
die's 714 windows; LVS traces metal to the cells' and macros' pins, with no
device extraction; ASAP7 has no antenna rules; 300 of 61,834 compare points
of the RTL check rest on 20,000 random cycles rather than a proof.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, the sign-off command's source checks,
testbench, coverage and mutants, synthesis, floorplan and placement, the
equivalence check of the placed netlist against the RTL, the early
constraint check and the floorplan check. `make signoff` builds everything
to GDS and the hand-off views, runs the project's own checks and then the
whole sign-off run; it takes about an hour and runs outside CI.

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

- The synthesized netlist holds 77,794 cells against the requirements'
  figure of about 48,000 (runs/lanes.rst gives the reason for keeping 32
  lanes).
- Two mutants survive that no port can show: the core's status request
  dropped a cycle early, and a weight macro's enable held on
  (runs/mutants.rst).
- The hand-off views (LEF, Liberty for the slow, typical and fast corners,
  netlist, SPEF, SDC, GDS) are built by `make views` and `make final` but have
  not been used by a parent level. The LEF's obstructions cover the keep-out
  on M1 to M4 too, so a parent cannot reach the site through it yet.
- No test places a stall exactly in a frame slot's release cycle (finding D14
  in doc/design_review.rst).
- `make signoff` runs outside CI; CI stops at placement.
