Sign-off run signoff-7
======================

Run signoff-7 is ``make signoff RUN_NAME=signoff-7 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in the working tree of commit ``f762a6d``, on the
layout of route-8 and the views of run views-3. The project's own checks
passed first: the six plain constraint files, the abstract against release
1.0's (417 pins, obstructions on 11 layers), the scan flush through all eight
chains (19,370 flops, 0 wrong bits), the four-state reset check on the RTL
and the final netlist, and the floorplan check. The sign-off command then
ended SIGNOFF FAIL after 47 minutes, with 28 checks passed and two failed:

.. code-block:: text

   FAIL  rebuilt      7 of 8 items passed, 2 s
           fail views/func_*.sdc: 3 files are committed and 4 built: func_views.sdc
   ERROR rtl          0 of 1 items passed, 736 s
           error run: read_verilog: yosys exited with 1: rtl/group_gate.v:23: ERROR: syntax error,
           unexpected '@'; ... read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   SIGNOFF FAIL ascoli_rnnt (not signed off): 28 passed; failed: rtl, rebuilt

Cause and fix
-------------

The RTL check reads the RTL into a netlist of its own, with its first reader
and, failing that, a second one that does not take concurrent assertions. The
first reader left seven arrays as memories: the four pre-activation buffers
and the cell state of ``lstm_cell``, the encoder skid and the output ring.
Each of their entries now loads on a group gate of its own, and a memory with
several write clocks stays unmapped. The arrays became flat vectors (commit
``d12cd46``), and the first reader then leaves no memory.

The rebuild check found a stale file in the build folder, ``func_views.sdc``,
left by a build of the views from before their script wrote it elsewhere. It
matched the pattern of the committed plain constraints. A clean checkout has
no such file, and the file was removed.

What passed
-----------

Every other check passed, among them the bench, coverage, mutants (28 of 30,
20 of 20), the gate-level runs on the synthesized and final netlists (24 of
24), equivalence, crossings, structure, slack, clocks, electrical, power,
IR drop, DRC and LVS, and both planted faults:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 234 s
   figures: ... synth_cells=60632 die_area_um2=68836 power_mw=78.574 setup_slack_ns=0.047552
            hold_slack_ns=0.008901

The command wrote its figures to ``runs/signoff.csv`` although the run
failed. That file was not kept.
