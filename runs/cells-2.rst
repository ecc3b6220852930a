Cells by unit and class, release 1.1 (run cells-2)
==================================================

Run cells-2 repeats run cells-1 (``runs/cells.rst``) on the RTL of release
1.1, with the same method, classes and scripts (``make cell-report``). It
ran on commit ``d727c70``, after the load-enable clock gates, the removal of
the constant flops and of the second write row. The netlist holds 60,641
cells: 60,632 standard cells and the nine SRAM macros. 19,370 of the
standard cells are flops, and the standard cells take 9,955 um2 (slow corner,
LVT), against 11,851 um2 in release 1.0.

.. code-block:: text

   cell report: every one of the 60641 cells matches a cell of the grouped netlist
   cell report: 6 sets of identical cells (24 cells) span two or more units and are shared out in name order
   cell report: classified every cell
   cell report: 0 flops load a constant (constant_flops.txt)
   cell report: PASS: 60641 cells, 19370 flops, written to build/cells

Cells by class
--------------

=========================== ======= ======= ========
Class                       1.0     1.1     Change
=========================== ======= ======= ========
flops                        19,788  19,370     -418
inverters on flop outputs     9,310   7,219   -2,091
inverters on flop inputs      3,243     614   -2,629
enable multiplexers          13,746     217  -13,529
other multiplexers            2,041   1,934     -107
adders                        3,964   3,738     -226
table logic                   1,212   1,230      +18
buffers                         287     191      -96
other logic                  24,195  25,783   +1,588
clock gates                       8     336     +328
SRAM macros                       9       9
total                        77,803  60,641  -17,162
=========================== ======= ======= ========

The flops fell by 418: 162 constant flops and the 256 flops of the second
write row. The 217 enable multiplexers left lie on groups under 8 bits and on
counters, whose increment reads the counter's own output and fits the class
rule. Other logic rose by 1,588 cells, because the data multiplexers of the
priority chains (``h_cur_q``, ``pred_q``, ``cell_state``), which the class
rule found as enable multiplexers while they also held the value, are now
counted there. The QN inverters that stay feed register-to-register copies
and the select logic, as run inverters-1 found.

Cells by unit
-------------

================ ======= ======= ======= ======= ======
Unit             Cells   Cells   Flops   Enable  Clock
                 1.0     1.1     1.1     mux 1.1 gates
================ ======= ======= ======= ======= ======
``mac_array``     18,162  17,668   3,423      14     32
``operand_unit``  16,968  11,842   5,228       0    105
``lstm_cell``     11,341   8,364   3,399       6     97
``requant``        8,902   8,591     943       7      4
``logit_unit``     8,502   4,386   2,254      13     35
``weight_store``   4,163   3,644   1,436       0     16
``ahb_slave``      2,846   1,878     931       9     20
``enc_ingress``    2,298   1,245     591      54      2
``host_port``      1,653   1,212     741       9      4
``seq_ctrl``       1,013     931     270     101      9
``sym_egress``       473     325     141       4      4
region gates,         25      25      13       0      8
``stall_gen``,
``reset_sync``
top level          1,457     530       0       0      0
total             77,803  60,641  19,370     217    336
================ ======= ======= ======= ======= ======

``weight_store`` and ``enc_ingress`` include their macros. In ``mac_array``
the capture gates removed 1,024 enable multiplexers, but ``capture_acc`` now
loads ``acc_q`` directly, and about 1,000 inverters appeared on ``acc_q``'s
QN, so the unit is only 494 cells smaller.

The by-class and by-unit tables stand in ``build/cells`` after the run.
