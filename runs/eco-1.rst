Runs eco-1 to eco-4: the blank penalty as a layout change
=========================================================

These runs apply the blank penalty of release 1.2 to release 1.1's routed
database with ``make eco-final`` (``flow/eco.tcl``, then the flow's final
stage). Each starts from the same database, rebuilt from release 1.1's
sources with the same DEF as release 1.1 (checksum ``af6aee59`` in
``views/MANIFEST``). Slacks in the first two columns of figures are the
layout tool's, read on extracted wires in the change's own session at the
slow and fast corners; the sign-off's figures are in the sign-off records.

Stage 1 of the logit unit
-------------------------

Logit 0 goes from requantizer unit 0's result register into the stage-1
compare and select of the logit unit, and the penalty puts its compare in
that cycle. On release 1.1's database the worst stage-1 path, from
``u_requant.unit[1].u_unit.result[1]`` to ``u_logit_unit.low_value[1]``,
had 199.3 ps of setup slack at SS with extracted wires, with a ripple of six
OA332 cells in the compare.

eco-1: area-mapped penalty logic
--------------------------------

The penalty logic was first synthesized with no timing (277 cells, 29 of
them FAx1). Placed and routed, stage 1 missed by 185.6 ps, and the fabric
penalty register missed hold by 32.3 ps on its data input from
``ahb_hwdata``::

   u_logit_unit.logit_q[14]$_DFF_P_/D   1147.3  1332.9  -185.6 (VIOLATED)
   u_logit_unit.low_value[14]$_DFF_P_/D 1144.4  1324.1  -179.7 (VIOLATED)
   u_ahb_slave.penalty_q[5]$_SDFF_PP0_/D 224.7   192.4   -32.3 (VIOLATED)

The worst path ran through ten FAx1 carries at 58 to 72 ps each, with
slews near 110 ps, where synthesis had estimated about 40 ps a stage. The
fix: the logic is synthesized against the registers' budgets
(``eco/penalty_logic.sdc``) without FAx1, and the script repairs setup and
hold on the new cells and nets alone, with every start cell and net held.

eco-2: timed logic and repairs
------------------------------

358 cells of penalty logic, 48 scan registers, one clock gate and 41 hold
buffers were added (448 cells). Stage 1 had +128.4 ps, the block +69.9 ps
of setup and +6.0 ps of hold in the flow's final report. A trial of the
change's sign-off without the bench (``--only logic,timing,layout,decks``)
passed equiv (19,418 of 19,418 registers against the resynthesized patched
RTL), frozen (448 cells added, none removed, resized or moved), slack,
crossings, structure, placement, macros, corners and LVS, and failed three
checks:

- grid: 276,374 supply pins of the refilled fillers on no net. The
  database keeps no supply connection rules, so ``global_connect`` tied
  nothing.
- parasitics: 104 nets with partial parasitics, all on the new registers.
  Their names had unescaped brackets, unlike every other bus bit's.
- electrical: 17 ports (``ahb_hwdata[15:0]``, ``hresetn``) met the new
  logic with no buffer between.

eco-3: fixes
------------

The script gives the two supply rules again, keeps the supply nets out of
the repairs' hold and stops on any open supply pin (which it did once, with
276,374, before the hold was lifted from them), escapes the new names as
the database does, and joins the new logic behind each port's buffer.

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - stage 1 setup (ps)
     - block setup (ps)
     - block hold (ps)
     - sign-off trial
   * - release 1.1
     - 
     - +199.3
     - +70.7
     - +9.1
     - signoff-9: PASS
   * - eco-1
     - 407
     - -185.6
     - -185.6
     - -32.3
     - not run
   * - eco-2
     - 448
     - +128.4
     - +69.9
     - +6.0
     - grid, parasitics, electrical fail
   * - eco-3
     - 453
     - +130.3
     - +70.2
     - +5.2
     - clocks fails
   * - eco-4
     - 429
     - +130.3
     - +70.2
     - +6.9
     - signoff-11: PASS

In eco-3 the 453 added cells are 358 of penalty logic, 48 scan registers
(``u_ahb_slave.penalty_q[15:0]``, ``u_ahb_slave.link_config[145:130]``,
``u_host_port.cfg_penalty[15:0]``), one clock gate
(``u_ahb_slave.u_gate_penalty.u_icg``) and 46 hold buffers. The chains take
the new registers with no added cell: the fabric's groups in chain 7, in
front of ``limit_q[0]`` and ``link_config[129]``, the core copy in chain 4,
in front of ``cfg_limit[0]``. The floorplan check on the changed database
counts 19,418 scan flops on the chains, core chains of 2,630 to 2,650 flops
and 0 signal shapes above M7. The abstract equals release 1.1's (417 pins,
obstructions on 11 layers). New registers were placed up to 9 um from their
starting places where the rows near their groups were full.

A trial of the change's sign-off on eco-3 (``--only logic,timing,layout,decks``
and, in a second run, the function group up to gatesim) passed every check
that it reached but clocks::

   fail slew/func/TT: 90.275 ps (at most 60), u_ahb_slave.penalty_q[5]$_SDFF_PP0_/CLK; 16 of 19418 pins over

The new gate drove its sixteen registers alone. Run eco-4 puts a BUFx4f
between the gate and the registers, beside them. With it the repairs added
21 hold buffers in place of 46, and the flow's final report gives +70.2 ps of
setup and +6.9 ps of hold. Run eco-4 is release 1.2's layout, signed off in run signoff-11 (see
runs/signoff-11.rst). The DRC of eco-3 and the mutants of the patched RTL
in its trial were stopped before they ended.
