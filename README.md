# Ascoli-RNNT

Ascoli-RNNT is the RNN-T prediction and joint network engine of an on-device
speech recognition chip. It takes projected encoder frames from the
neighbouring NPU, decodes them greedily with a 64-wide LSTM predictor and a
128-symbol vocabulary, and streams the emitted symbols with their
log-probabilities to the chip's DMA. It is one flat ASAP7 hard macro,
`ascoli_rnnt`, with a 1.1 GHz core clock, a 400 MHz AHB-Lite configuration
port, one array of 32 INT8 multiply-accumulate lanes, eight 256x256 weight
macros and a 64x256 frame buffer.

![Routed layout of release 1.0](doc/images/ascoli_rnnt_final.png)

The picture is the routed layout of release 1.0 (run route-5, drawn by `make
final` and scaled by `make layout-picture`). The weight macros form the east
wall in two rows, the frame buffer sits at the south-west corner, and the
keep-out for the die's monitor site lies left of the wall's middle, with its
corridor to the north edge.

## Release 1.0

Release 1.0 is commit `f919dff`. `make signoff` from a clean checkout of it
(run signoff-6) ended **SIGNOFF PASS** with the release bars, nothing open
and signoff/pending empty, and CI passed on it. Later commits change only
run records and the run names in the documents. The figures below come from run signoff-5,
`make signoff` from a clean checkout of `af3df4f`, which built the same
layout and wrote the record of figures with `--record`; signoff-6 rebuilt it
and matched the record in all 17 figures. The project's own checks (scan
flush through all eight chains, the four-state reset check on the RTL and
the final netlist, the floorplan check, the keep-out and corridor wiring
check and the plain constraints check) passed on both builds. The runs are
listed in runs/, one table of all runs and a record of each. The RTL has
been frozen since commit `34fccf9`.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV | 909 ps (1.1 GHz) | setup slack +52.1 ps, extracted | signoff-5 |
| fabric clock | 2.5 ns (400 MHz) | met at every corner | signoff-5 |
| hold, FF corner | 8 ps uncertainty | hold slack +9.8 ps | signoff-5 |
| scan shift mode | 100 MHz | setup +5.32 ns, hold +9.8 ps | signoff-5 |
| port budgets, skew at port registers | 365, 500 and 1,250 ps | met, port skew 16.1 ps | signoff-5 |
| clock tree | slew at most 60 ps (typical) | 25.2 ps, skew 33.5 ps, latency 258 ps | signoff-5 |
| symbol to next decision | at most 1,900 cycles | 1,817 | signoff-5, workload |
| blank frame | at most 560 cycles | 534 | signoff-5, workload |
| random-stall test, both streams | bit-exact against the model | passes on the RTL, the synthesized and the final netlist | signoff-5, stalls |
| cells | about 78,000 plus nine SRAM macros (corrected planned size) | 77,794 synthesized, 19,788 of them flops, nine macros | cells-1, signoff-5 |
| outline, frozen | 68,830 to 68,840 um2, 1.6:1, 54% at the floorplan | 331.869 x 207.418 um = 68,836 um2, 54.1% at the floorplan, 57.3% placed | signoff-5, floorplan check |
| keep-out 25 x 25 um at 40% / 55% | no cells, no routing below M5 | none inside; corridor to the north edge free on M7 | signoff-5, keep-out check |
| routing layers | signal M1 to M7, supply M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | signoff-5 |
| static IR drop at SS | 3% per rail | 2.38% (15.0 mV) on VSS, 2.07% on VDD | signoff-5 |
| power at SS | (reported) | 97.7 mW, 61.8 mW of it macros | signoff-5 |
| SLVT share | at most 28% of cells | 0% (all LVT) | floorplan check |
| DRC, LVS | no marker beyond a stock block's | 0 markers judged, LVS clean | signoff-5 |
| coverage | 90% of lines and branches | 98.9% lines, 99.3% branches | signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff-5 |

Figures that rest on the SRAMs' typical-only timing views and stated power
(paths into and out of the macros, power, IR drop) are estimates. The DRC
deck judged 143 of the die's 714 windows; LVS traces metal to the cells' and macros' pins,
with no device extraction; ASAP7 has no antenna rules; 303 of 61,834 compare points of the RTL check rest on 20,000 random cycles
rather than a proof.

## Closed and open

Closed in this release: the frozen outline held by the settings and the
floorplan check; the synthesized cells by unit and class and the corrected
planned size (about 78,000 cells plus nine macros, run cells-1); a rule in
the weight macro model that catches the held-on enable; the hold buffers
grouped by the pins they mend, with one flow alternative weighed
(runs route-3 and route-4); views that a parent can read (an abstract open for the
monitor site, plain SDC for each mode and corner, origin headers and a
manifest), read by a stand-in parent (runs parent-trial-1 and parent-trial-2); a corridor that
lets the monitor site's nets leave the block; and the integration notes.

Open:

- The synthesized netlist holds 77,794 cells against the requirements'
  estimate of about 48,000. Run cells-1 lists the units larger than their
  function needs (enable multiplexers without clock gates, 162 constant flops,
  four requantizer units, the write row held twice). Each needs an RTL change,
  and the RTL stays frozen.
- One mutant survives (mutants-4): the core's status request dropped a cycle
  early. No port or macro pin shows it, and the bench may not reach inside the
  design, so no bench rule can catch it.
- Finding D14 stays open. No stimulus at the ports starts a stall in a
  frame slot's release cycle or an egress push cycle, so no run exercises the
  stall qualification of those pulses (run stall-release).
- Only a stand-in parent has read the views.
- The block's own IR drop (2.38% at SS) leaves 0.6% of the chip's 3% to the
  chip's grid. Its worst point lies at the dead end of the rails that the
  keep-out cuts, and a strap beside the keep-out, which would lower it, was
  not tried.
- The monitor corridor and the frozen outline came after the design review
  and have had no review of their own.
- The requirements accept 16 lanes with doubled cycle bounds, but the locked
  goals keep 1,900 and 560 cycles. With 32 lanes built, the goals are right
  for the design.
- The plan's test_mode "bypasses the core reset synchronizer". With every
  reset synchronous the bypass is not needed and fails the crossing check, so
  test_mode holds the core reset register clear instead.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test, the sign-off command's source checks,
testbench, coverage and mutants, synthesis, floorplan and placement, the
equivalence check of the placed netlist against the RTL, the early
constraint check and the floorplan check. `make signoff` builds everything
to GDS and the hand-off views, runs the project's own checks and then the
whole sign-off run; it takes about an hour and runs outside CI. `make views`
builds the hand-off views, `make parent-trial` reads them as a stand-in
parent, and `make cell-report` and `make hold-report` give the cell and hold
buffer breakdowns.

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
| constraints/ | one SDC for each mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and view scripts and settings |
| integration/ | the stand-in parent that reads the views |
| tools/ | tool-specific make include, synthesis scripts and notes |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and their records |
