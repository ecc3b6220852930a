Release 1.0 baseline
====================

Release 1.1 is judged against the figures of release 1.0 (commit ``f919dff``)
in this record. Each figure comes from a run of release 1.0 listed in
``runs/runs.rst``: the cell breakdown from run cells-1 (``runs/cells.rst``),
the routed cells from the layout of route-5, and power and timing from the
release sign-off run signoff-6 (``runs/signoff-6.rst``). Nothing here was run
again. The routed cells were counted from the COMPONENTS section of route-5's
final DEF (``build/final/ascoli_rnnt.def`` of signoff-6's clean checkout) by
instance name and cell type, and they equal the sign-off's ``placed_cells``
figure.

Synthesized cells (cells-1)
---------------------------

======================================= =======
Class                                   Cells
======================================= =======
flops                                    19,788
inverters on flop outputs                 9,310
inverters on flop inputs                  3,243
enable multiplexers                      13,746
other multiplexers                        2,041
adders                                    3,964
table logic                               1,212
buffers                                     287
other logic                              24,195
clock gates                                   8
standard cells in all                    77,794
SRAM macros                                   9
======================================= =======

By unit: ``mac_array`` 18,162, ``operand_unit`` 16,968, ``lstm_cell``
11,341, ``requant`` 8,902, ``logit_unit`` 8,502, ``weight_store`` 4,163 (with
its eight weight macros), ``ahb_slave`` 2,846, ``enc_ingress`` 2,298 (with the
frame buffer), ``host_port`` 1,653, top level 1,457, ``seq_ctrl`` 1,013,
``sym_egress`` 473, ``stall_gen`` 12, ``reset_sync`` 5 and the eight region
clock gates. The enable
multiplexers on the widest groups are ``logit_q`` (2,048), ``frame_q``
(1,024), ``pred_q`` (1,024), ``pred_start_q`` (1,023), ``h_new_q``, ``emb_q``
and ``h_start_q`` (512 each), the two encoder skid rows (258 each) and the
write and read rows of the host path (256 each). 162 flops always load 0:
five ``carry_q`` bits in eight lanes of ``mac_array`` and ``rq_index[1:0]`` in
``requant``.

Routed cells (route-5)
----------------------

=================================================== =======
Cells of the routed layout                          Count
=================================================== =======
standard cells without fill and taps                 88,802
of these: hold buffers (``hold*``)                    4,743
of these: clock tree buffers (``clkbuf*``)              828
of these: timing repair buffers (``rebuffer*``)       5,392
of these: region clock gates                              8
tap cells                                             7,805
fill and decap cells                                143,577
SRAM macros                                               9
=================================================== =======

Power at SS (signoff-6)
-----------------------

The sign-off's power check ran at SS, 0.63 V, with the activity of its own
workload and the macro power that the specification states.

=================== =========
Part                mW
=================== =========
clock                   9.9
sequential             22.4
combinational           3.6
macros                 61.8
total                  97.7
=================== =========

The same total splits into 52.8 mW internal, 8.6 mW switching and 2.3 mW
leakage in the standard cells, beside the macros.

Timing (signoff-6)
------------------

================================ ==========
Figure                           Result
================================ ==========
setup slack, func, SS            +52.1 ps
hold slack, func, FF             +9.8 ps
setup slack, shift, SS           +5.30 ns
clock latency, SS                258 ps
clock skew                       33.5 ps
port skew                        16.1 ps
clock slew                       25.2 ps
================================ ==========

The worst setup path at SS starts at a scale register of the first
requantizer unit and runs through its multiplier into the product register.
The launching register is clocked behind the cell region's gate at 274 ps, the
capturing one at 233 ps after the next edge, so the path gains 40 ps of
reconvergence pessimism back and ends with 52.1 ps to spare:

.. code-block:: text

   Startpoint: u_requant.unit[0].u_unit.scale[2]$_DFFE_PP_
   Endpoint: u_requant.unit[0].u_unit.low_q[36]$_DFF_P_
      0.1315 ^ u_gate_cell.u_icg/GCLK (ICGx4_ASAP7_75t_L)
      0.2742 ^ u_requant.unit[0].u_unit.scale[2]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
      0.3635 v u_requant.unit[0].u_unit.scale[2]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
      ...      (29 readers, two full-adder rows, the carry tree)
      1.0859 v u_requant.unit[0].u_unit.low_q[36]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
                                       0.0521   slack (MET)

In release 1.0 each region gate is clocked about 130 ps after the root, ahead
of the stall copy that drives its enable (at the leaf latency of about 258
ps), which made the region gates' enable paths the largest setup skew that
the layout's own final report listed.
