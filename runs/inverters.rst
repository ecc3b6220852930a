Inverters around the flops (run inverters-1)
============================================

Run cells-1 found 9,310 inverters on flop outputs and 3,243 inverters that
feed nothing but flop D pins in the synthesized netlist of release 1.0
(77,794 standard cells, 19,788 flops). Run inverters-1 traces them to their
cause in synthesis and tries the settings that could remove them. It ran on
commit ``cb37287``, whose RTL has the function of release 1.0 and gives the
same 77,803 cells (with the nine macros), with the libraries, the
constraints and the settings of ``tools/synth.tcl`` at four threads. Each
variant is a copy of that script with one or two settings changed.

Cause
-----

Every flop is a DFFHQN, which has only the inverted output and no enable, so
that each one can become an SDFH after the floorplan. The register record of
the synthesis shows all 19,788 flops storing the RTL value, so every reader
that needs the true value gets it through an inverter on QN.

Most of these readers are the flop's own enable multiplexer. A register that
holds its value feeds it back to D, and from a QN-only flop that path needs
one inversion. Synthesis builds the multiplexer from non-inverting AO32 and
OA332 cells and puts an INVx1 on QN, because the inverting forms of those
shapes (AOI32, OAI332, AOI222 and similar) exist in the kit only in the
fractional drives (xp33, xp5, xp67), which both synthesis and the layout bar.
The same shapes cause the D-side inverters: where the multiplexer comes out
inverted (OA332, OA331, AND4), an inverter restores it in front of D.

.. code-block:: text

   inverters on QN                                     9310
     read only by the flop's own enable multiplexer    6069
     read by its own multiplexer and other readers     1845
     read only by other logic                           897
     read by D pins of other flops, and maybe logic     471
     driving output ports only                           28
   drivers of inverters that feed only D pins
     OA332x1 2056, OA331x1 518, AND4x1 293, FAx1 195, QN of a flop 190

The registers with the most inverters on QN are ``logit_q`` (2,044),
``frame_q`` (1,024), ``skid_q`` (516), ``h_new_q`` and ``emb_q`` (512 each)
and the four ``pre_*`` gate buffers of ``lstm_cell`` (256 each). The D-side
inverters sit mostly in front of ``pred_q`` (1,024), ``cell_state``
(1,023), ``h_cur_q`` (512), the lane operands and ``row_data_q`` (256
each).

Polarity is not the cause. Without the script's rule that every register
stores its written polarity, the netlist is the same, byte for byte, because
the register policy that keeps registers as written already pairs each one
with its RTL name and value. Even under the policy that allows a register to
store its complement, synthesis stored no register inverted, with or without
clock gates.

Variants
--------

The first three rows come from the classifier of run cells-1
(``scripts/cell_report.tcl``). It needs a grouped netlist that matches the
main one cell for cell, and the grouped build with clock gates came out 134
cells larger, so the two trial rows give a plain count: inverters whose
input is a flop's QN, and inverters that feed only D pins and are not on a
QN. The last column is the amount by which the synthesis estimate of the
layout misses the 909 ps clock.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - inverters on QN
     - inverters on D
     - all inverters
     - clock missed by
   * - script of release 1.0
     - 77,803
     - 9,310
     - 3,243
     - 16,739
     - 23 ps
   * - without the polarity rule
     - 77,803 (same netlist)
     - 9,310
     - 3,243
     - 16,739
     - 23 ps
   * - logic between kept registers rebuilt
     - 77,068
     - 9,068
     - 3,037
     - 16,340
     - 25 ps
   * - clock gates by synthesis (trial)
     - 63,061
     - 8,865
     - 676
     - 13,143
     - 18 ps
   * - fractional drives allowed (trial)
     - 70,470
     - 1,922
     - 100
     - 6,489
     - 122 ps

The third row changes the register policy so that synthesis still keeps
every register, equal and constant ones included, but may rebuild the logic
between them instead of keeping the choices as the RTL writes them. It was
built with and without the polarity rule, and both netlists are the same. It
keeps the same 19,788 flops under the same names and saves 735 cells: 242
inverters on QN, 206 on D, 298 adder cells and 505 other cells, against 516
more enable multiplexers. Its worst setup slack with ideal clocks and wires
is -170 ps against -128 ps, and the estimate of the layout misses the clock
by 25 ps against 23 ps.

The two trials are not candidates. Clock gates that synthesis inserts (962
of them over 14,305 bits) have their test enable tied low, so scan shift
would stop at every gated flop, and release 1.1 puts its load-enable gates
into the RTL, where the test enable is ``scan_en``. The trial still shows
what those gates do to the inverters: the own-multiplexer inverters go, and
the QN inverters that stay (8,865) are mostly register-to-register copies
(4,496 feed only D pins). Allowing the fractional drives lets inverting
multiplexers absorb about 7,400 of the 9,310 inverters on QN, but the
estimate then misses the clock by 122 ps, and the layout bars those cells
too.

Checks
------

Both checks ran on the synthesized netlists, not on a layout.

.. list-table::
   :header-rows: 1

   * - variant
     - equivalence with the RTL
     - sign-off ``rtl`` check
   * - script of release 1.0
     - equivalent, 30 s
     - PASS, 681 s, 303 of 61,834 points on random cycles
   * - logic between kept registers rebuilt
     - equivalent, 30 s
     - PASS, 661 s, 304 of 61,834 points on random cycles

The equivalence check ran the commands of ``make equiv`` on the synthesized
netlist, with the stages of its own synthesis as hints, scan enable held at
0, and ``scan_out`` left in both designs because the RTL ties it low. It
needed no hints for inverted registers, since no register is stored
inverted.

The sign-off command's ``rtl`` check compares the final netlist, which it
reads from the DEF, so each synthesized netlist was written unplaced into a
DEF, and the check ran with ``--only rtl`` on a copy of
``signoff/ascoli_rnnt.toml`` that names that DEF and netlist.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 661 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 304 of 61834 compare points rest on 20000
                 random cycles (u_lstm_cell.s3_forget[10], ...)

The points left to random cycles differ in three registers: the rebuilt
netlist proves ``u_lstm_cell.s3_input[13]`` and leaves ``high_q[39]`` of
requantizer units 0 and 3 unproved. Release 1.0's final netlist left 303
points to random cycles too (run signoff-6).

The scan flop replacement after the floorplan (``flow/scan_replace.tcl``)
swaps each DFFHQN for the SDFH of the same drive and moves its D, CLK and QN
nets across unchanged, so it keeps any saving of synthesis. It adds no
inverter, since the chains run from QN to SI. This was read from the script,
not run.

Recommendation
--------------

The polarity rule stays, because it costs nothing here and keeps a later
build from storing a complement that the checks would have to follow.

The register policy change of the third row was then tried on the RTL of
release 1.1 at commit ``ac79735``, with its load-enable clock gates (same
script, six threads). There it gave 61,494 cells against 60,641 with the
script as it stands, 853 more, with the same 19,370 flops, so the saving
seen on release 1.0's RTL came from the enable multiplexers that the clock
gates have since removed. The synthesis script keeps its register policy.

The inverters themselves follow from the QN-only flop and the barred
fractional drives, so no setting of synthesis removes them. The load-enable
clock gating of release 1.1 is the RTL change that removes the
own-multiplexer inverters, together with the enable multiplexers. The copies
that stay after it could lose their inverters only if the RTL stored every
second stage of a copy chain inverted (``q_n <= ~d``, read as ``~q_n``),
which changes register names and values that the documents describe. That
is not proposed.

Not run
-------

No layout, gate-level simulation, timing after layout, full sign-off or
testbench run was made with any variant. The trial rows were not checked for
equivalence, and the register policy change was not run through ``make
cell-report``.
