Cells by unit and class (run cells-1)
=====================================

Run cells-1 breaks the synthesized netlist of the frozen RTL down by unit and
by cell class. It ran on commit ``b2a03e8``, whose RTL is frozen at
``34fccf9``, against the netlist in ``build/synth``. The checksums in
``build/synth/inputs.sha256`` match that RTL, ``tools/synth.tcl`` and
``constraints/func.sdc``. The netlist holds 77,803 cells: 77,794 standard
cells and the nine SRAM macros. 19,788 of the standard cells are flops, and
the standard cells take 11,851 um2 (slow corner, LVT).

Method
------

The flat netlist keeps the names of its flops, clock gates and macros
(19,805 cells), but the other 57,998 cells have made-up names that carry no
unit. A second synthesis, ``tools/synth_report.tcl``, reads the same RTL,
libraries, settings and constraints, optimizes across the module borders as
the flat run does, and only then puts each cell into a module. It writes the
netlist flat with the module path in every cell name, and its cell counts
match the flat run's type for type.

``scripts/cell_report.tcl`` then proves that the two netlists are the same. It
names every net by its logic cone (the cell type and the names of its inputs,
back to ports, flops, clock gates and macros) and finds for each cell of the
main netlist a cell with the same cone in the grouped one. Each cell of the
main netlist takes the unit of its match. Eleven sets of identical cells (55
cells, such as inverters in parallel on one net) span two or more units. They are
shared out in name order, which keeps the unit totals of the grouped netlist.
A synthesis with hard module borders builds another netlist: with only the
four table modules kept it gave 77,587 cells, 216 fewer, and was used for
nothing else.

A cell takes the first class that fits, in this order.

=========================== ===========================================================
Class                       Rule
=========================== ===========================================================
flops                       DFFHQN cells
clock gates, SRAM macros    ICG cells, the weight macros and the frame buffer
inverters on flop outputs   inverter whose input is a flop's QN
table logic                 every path into the cell starts at a table's index register
                            and every path out ends at the register behind the table
inverters on flop inputs    inverter that feeds nothing but flop D pins
adders                      FA and MAJ cells
enable multiplexers         the gate in front of a flop's D, directly or behind one
                            inverter, that reads the flop's own output
other multiplexers          AND-OR or OR-AND gate with a signal in one term and its
                            inverse in another
buffers                     BUF cells
other logic                 the rest, with the other inverters and the tie cell
=========================== ===========================================================

The table registers are ``s1_i`` to ``s2_i`` and so on for the four gate
activations, ``s6_t_index`` to ``s7_t`` in ``lstm_cell``, ``sum_q`` to the four
operand copies in ``operand_unit``, and ``exp_index`` to ``exp_value`` and
``fraction`` to ``log_value`` in ``logit_unit``. An enable that synthesis
folds into deeper logic (``h_cur_q``, ``pred_q``, ``cell_state``) is not
found, so the enable multiplexers are a lower bound and such gates count as
other logic or other multiplexers.

To repeat the run, have the synthesis tool run ``tools/synth_report.tcl``
with the arguments of the main synthesis (``build/cells
constraints/func.sdc build/synth/rtl/*``, see ``tools/README.rst``), and then
run the report on both netlists::

   tclsh scripts/cell_report.tcl -netlist build/synth/ascoli_rnnt.v \
       -units build/cells/ascoli_rnnt_units.v -results build/synth/results.txt \
       -out build/cells -lib LIBRARY ...

The libraries are the five slow LVT cell libraries and the two macro
libraries that the synthesis reads, each after its own ``-lib``. The grouped
synthesis took 10 s at four threads and the report 44 s.

.. code-block:: text

   cell report: every one of the 77803 cells matches a cell of the grouped netlist
   cell report: 11 sets of identical cells (55 cells) span two or more units and are shared out in name order
   cell report: classified every cell
   cell report: 162 flops load a constant (constant_flops.txt)
   cell report: PASS: 77803 cells, 19788 flops, written to build/cells

Cells by class
--------------

=========================== ====== ======
Class                       Cells  Share
=========================== ====== ======
flops                       19,788 25.4%
inverters on flop outputs    9,310 12.0%
inverters on flop inputs     3,243  4.2%
enable multiplexers         13,746 17.7%
other multiplexers           2,041  2.6%
adders                       3,964  5.1%
table logic                  1,212  1.6%
buffers                        287  0.4%
other logic                 24,195 31.1%
clock gates                      8
SRAM macros                      9
total                       77,803
=========================== ====== ======

The eight tables take 117 to 125 cells each for sigmoid and tanh, 258 for
EXP and 232 for LOG.

Cells by unit
-------------

Columns: flops, inverters on flop outputs and inputs, enable and other
multiplexers, adders, table logic, buffers, other logic, and clock gates with
macros.

================ ====== ====== ===== ===== ====== ===== ===== ===== ==== ====== =====
Unit             Cells  Flops  Inv.  Inv.  Enable Other Adder Table Buf. Other  Gates
                               out   in    mux    mux                    logic  macros
================ ====== ====== ===== ===== ====== ===== ===== ===== ==== ====== =====
``ahb_slave``     2,846    931   547    12    887    13     0     0    8    448     0
``host_port``     1,653    741    44    93    730     1     0     0    2     42     0
``seq_ctrl``      1,013    270   113    16    174    51     0     0    0    389     0
``stall_gen``        12     10     0     0      0     0     0     0    0      2     0
``reset_sync``        5      3     1     0      0     0     0     0    0      1     0
``clock_gate``        8      0     0     0      0     0     0     0    0      0     8
``enc_ingress``   2,298    591   564     1    568     8     1     0    2    562     1
``sym_egress``      473    141    54     0    134     1     0     0    0    143     0
``weight_store``  4,163  1,692   301   263    332   131     0     0    8  1,428     8
``operand_unit`` 16,968  5,228 2,087 1,548  4,607     9     7   125   63  3,294     0
``mac_array``    18,162  3,583   365    98  1,034   169 2,532     0  105 10,276     0
``requant``       8,902    945   393   119     89 1,468 1,244     0   54  4,590     0
``lstm_cell``    11,341  3,399 1,243 1,079  3,078   128   139   597   15  1,663     0
``logit_unit``    8,502  2,254 2,206    14  2,113    62    41   490    8  1,314     0
top level         1,457      0 1,392     0      0     0     0     0   22     43     0
total            77,803 19,788 9,310 3,243 13,746 2,041 3,964 1,212  287 24,195    17
================ ====== ====== ===== ===== ====== ===== ===== ===== ==== ====== =====

The top level holds 1,392 inverters on flop outputs whose readers lie in
another unit, and synthesis puts them between the units: 599 of them on flops
of ``host_port``, 343 of ``ahb_slave``, 256 of ``weight_store`` and 194 of
the others. The ``clock_gate`` row counts the eight instances together.

In ``mac_array`` a lane holds 111 flops and 551 to 600 cells (562 on
average). Lanes 0 to 7 take 4,551 cells with their group's flags, lanes 8 to
15 take 4,474, lanes 16 to 23 take 4,521 and lanes 24 to 31 take 4,459. The
pass tag and the capture strobe take 157 more.

Reading
-------

Most units hold the registers that the *Ascoli-RNNT specification*, section
"Data flow and units", asks of them, and little else.

- ``operand_unit`` holds the frame (1,024 bits), the embedding (512), h in
  two buffers (1,024), pred (1,024), the start state h and pred (1,536) and
  the four operand copies. That is 5,152 of its 5,228 flops, and the rest
  select and time the element. Each stored bit costs about three cells: the
  flop, its enable multiplexer and an inverter on one side.
- ``mac_array`` holds per lane the weight and operand (16 bits), the product
  as a carry-save pair (31), the accumulator (32) and the capture register
  (32). The carry-save pair is 15 bits more than a plain product. The other
  logic of a lane, about 320 cells, is the multiplier's partial products, the
  inverters behind the adder cells' inverted outputs, the accumulator's carry
  chain, its saturation and the first-row clear. The array is 18,162 cells,
  against 12,025 when the older RTL's array was synthesized alone (run
  lanes-1).
- ``lstm_cell`` holds c and its start copy (2,048 bits) and the four gate
  buffers of 32 elements (1,024), which the one-element-per-cycle cell sweep
  needs because ``requant`` delivers four elements a cycle.
- ``logit_unit`` holds the 128 logits (2,048 bits), read back by the
  log-softmax.
- ``weight_store`` holds the four gather pair registers and the gathered row
  (1,280 bits), the write data pin register (256) and the address and enable
  registers of each macro.
- ``enc_ingress`` holds the two-entry skid (516 bits), ``sym_egress`` the four
  words of the FIFO, ``ahb_slave`` the staging row, the read buffer, the
  fabric registers and their image, and ``host_port`` the configuration copy,
  the request row and the response row.

The start state that the specification keeps for each utterance (h, pred and
c, 2,560 bits) costs at least 5,119 cells in flops and enable multiplexers,
before the paths that load it back. It is the largest single item that the
specification itself asks for.

Two classes follow from the scan flop of the kit rather than from the
function. It has only an inverted output and no enable, and synthesis keeps
every register at its written polarity, which the equivalence check needs.
Inverters on flop outputs and inputs take 12,553 cells, and enable
multiplexers at least 13,746. Together that is 26,299 cells. The other 51,495
standard cells are near the requirements' estimate of about 48,000.

With 562 cells in a lane, 16 lanes would save about 9,000 cells, more than
the 6,000 of run lanes-1, which was synthesized from older RTL. This is an
estimate and changes nothing: the lane count stays 32, because 16 lanes double
every decision interval.

Open items
----------

#. The enable multiplexers take at least 13,746 cells (17.7%), one gate for
   every enabled register bit. The scan flop has no enable, and synthesis
   keeps the registers as written and infers no clock gates, while the RTL
   gates only eight regions. The wide stored registers (frame, embedding, h,
   pred, the start state, logits, c and the gate buffers, 10,240 bits) carry
   8,703 of these gates, and clock gates on them would remove most of that.
   Not tried.
#. 162 flops always load 0 and serve no function. They are ``carry_q`` bits
   1 to 4 and 15 of every lane (160) and two bits of ``rq_index`` in
   ``requant``. The register policy keeps them, and one tie cell drives all of
   them. Removing them needs an RTL change.
#. ``requant`` takes 8,902 cells in four ``requant_unit`` instances of 2,171
   to 2,202 cells each. Every pass is at least 64 rows long, and the
   specification's cycle tables leave room for fewer units. Two units would
   drain a capture in 16 cycles and delay the last logits by 8, which gives
   about 1,825 cycles per symbol and 542 per blank frame against the bounds of
   1,900 and 560, and would save about 4,400 cells. Each unit also multiplies
   all 32 accumulator bits, although the specification bounds the sum to 23
   bits. Both are estimates, not synthesized or simulated. The cell would
   also get the last gate values 8 cycles later, which must be checked
   against the margin of the projection's read of h. Both need an RTL change
   and a design review.
#. The core holds the write row twice. ``host_port`` captures the request row
   (``wt_wdata``, 256 bits) and ``weight_store`` copies it one step later into
   its pin register (``write_data_q``). Each copy costs 768 cells in flops,
   enable multiplexers and output inverters. The pin register could load the
   request row directly under the receiver's capture enable. This is an
   estimate and needs an RTL change.

Not checked
-----------

The classes are structural rules, not a reading of each cell's function. The
unit of a cell follows the grouping of the second synthesis, which puts logic
shared across a border into one of the units. The savings above are
estimates, and nothing was simulated or laid out. The requirements' figure of
about 48,000 cells was not traced back to its source.

The report was seen to fail on three bad inputs: a netlist with one pin line
broken (``flat line 183030: cannot read a pin``), the netlist of the trial
with the table modules kept given as the grouped netlist (``61916 cells
differ between the flat and the grouped netlist``), and both netlists with
every BUFx2 renamed to a library buffer that the rules do not know
(``cannot classify _084437_ (HB1xp67_ASAP7_75t_L)``). Each ended with exit
status 1.
