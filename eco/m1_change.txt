# Metal change 1 of release 2.1, as connections on the spare-cell base
#
# The change of eco/rtl.patch (STATUS[3] OUTPUT_STALLED and REVISION), mapped by hand onto the spares of the
# base's routed layout. flow/m1_stage.py reads this file and the base's final DEF, and the metal-only stage
# (make m1-layout) routes it.
#
# Each line moves one pin onto a net:
#   connect INSTANCE/PIN NET
# NET is new:NAME, a net that the change adds; or pin:INSTANCE/PIN, the net on that pin in the base. A pin
# that leaves a routed net of the base loses its stub there; a pin that joins a net of the base reaches it by a
# branch. Instances go by their names in the base's netlist, which keeps the registers' names; the few logic
# cells named here are found beside a register or a spare. Flip-flops have only QN, so a register's output
# net carries its inverse, and each net below says which polarity it has.
#
# Groups used: g38 beside the run and almost-full registers, g39 beside the status registers, g42 between them
# and the read data registers, and g53 beside the address registers.

# --- Output stall record: spare_g38_ff0 holds output_stalled_q on the free clock -----------------------------
# next = ~rst & (run & almost_full | q & ~start)
connect spare_g38_nor0/A            pin:u_seq_ctrl.run$_DFF_P_/QN                   # ~run
connect spare_g38_nor0/B            pin:u_sym_egress.almost_full_q$_DFF_P_/QN       # ~almost_full
connect spare_g38_nor0/Y            new:m1_stall_full                               # run & almost_full
connect spare_g38_nor1/A            new:m1_stalled_qn                               # ~q
connect spare_g38_nor1/B            pin:rebuffer971/Y                               # eng_start (an inverter of its QN)
connect spare_g38_nor1/Y            new:m1_stalled_kept                             # q & ~start
connect spare_g38_ao0/A1            new:m1_stall_full
connect spare_g38_ao0/A2            pin:u_reset_sync.rst$_SDFF_PP0_/QN              # ~rst
connect spare_g38_ao0/B1            new:m1_stalled_kept
connect spare_g38_ao0/B2            pin:u_reset_sync.rst$_SDFF_PP0_/QN
connect spare_g38_ao0/Y             new:m1_stalled_next
connect spare_g38_ff0/D             new:m1_stalled_next
connect spare_g38_ff0/QN            new:m1_stalled_qn
connect spare_g38_ff0/CLK           pin:u_sym_egress.tail_q[1]$_DFFE_PP_/CLK         # a leaf of clk
# Scan: between u_sym_egress.tail_q[1] and u_sym_egress.count_q[0], with tail_q[1]'s scan enable
connect spare_g38_ff0/SI            pin:u_sym_egress.tail_q[1]$_DFFE_PP_/QN
connect spare_g38_ff0/SE            pin:u_sym_egress.tail_q[1]$_DFFE_PP_/SE
connect u_sym_egress.count_q[0]$_DFF_P_/SI  new:m1_stalled_qn

# --- Snapshot bit 66 of link_status: spare_g39_ff0 on the status snapshot's gated clock -----------------------
# A spare buffer delays the record's copy for hold: the two flops sit on different leaves of clk
connect spare_g39_buf0/A            new:m1_stalled_qn
connect spare_g39_buf0/Y            new:m1_stalled_qn_late
connect spare_g39_inv0/A            new:m1_stalled_qn_late
connect spare_g39_inv0/Y            new:m1_snapshot_d                               # output_stalled_q
connect spare_g39_ff0/D             new:m1_snapshot_d
connect spare_g39_ff0/QN            new:m1_snapshot_qn                              # ~link_status[66]
connect spare_g39_ff0/CLK           pin:u_host_port.link_status[35]$_DFF_P_/CLK
# Scan: between link_status[35] and link_status[1], on the same leaf
connect spare_g39_ff0/SI            pin:u_host_port.link_status[35]$_DFF_P_/QN
connect spare_g39_ff0/SE            pin:u_host_port.link_status[35]$_DFF_P_/SE
connect u_host_port.link_status[1]$_DFF_P_/SI  new:m1_snapshot_qn

# --- Fabric copy status_stalled_q: spare_g39_ff1 on the AHB-Lite slave's status gate ---------------------------
connect spare_g39_inv1/A            new:m1_snapshot_qn
connect spare_g39_inv1/Y            new:m1_copy_d                                   # link_status[66]
connect spare_g39_ff1/D             new:m1_copy_d
connect spare_g39_ff1/QN            new:m1_copy_qn                                  # ~status_stalled_q
connect spare_g39_ff1/CLK           pin:u_ahb_slave.status_perf_q[37]$_DFF_P_/CLK
# Scan: between status_perf_q[37] and status_perf_q[48], on the same leaf
connect spare_g39_ff1/SI            pin:u_ahb_slave.status_perf_q[37]$_DFF_P_/QN
connect spare_g39_ff1/SE            pin:u_ahb_slave.status_perf_q[37]$_DFF_P_/SE
connect u_ahb_slave.status_perf_q[48]$_DFF_P_/SI  new:m1_copy_qn

# --- Decode of index 10 (REVISION) and index 1 (STATUS) in g53 ------------------------------------------------
# a2 to a7 are addr_q[2] to addr_q[7] (the register index), a16 is addr_q[16] (1 for the registers). The flop
# of addr_q[2] moves to a net of its own with its scan successor, so that its old net can carry the remapped
# bit below.
connect u_ahb_slave.addr_q[2]$_DFF_P_/QN    new:m1_addr2_qn                          # ~a2
connect u_ahb_slave.size_ok_q$_DFF_P_/SI    new:m1_addr2_qn
connect spare_g53_nand0/A           pin:u_ahb_slave.addr_q[6]$_DFF_P_/QN
connect spare_g53_nand0/B           pin:u_ahb_slave.addr_q[7]$_DFF_P_/QN
connect spare_g53_nand0/Y           new:m1_dec_a67                                  # a6 | a7
connect spare_g53_nor0/A            new:m1_dec_a67
connect spare_g53_nor0/B            pin:u_ahb_slave.addr_q[16]$_DFF_P_/QN
connect spare_g53_nor0/Y            new:m1_dec_high                                 # ~a6 & ~a7 & a16
connect spare_g53_nand1/A           new:m1_dec_high
connect spare_g53_nand1/B           pin:u_ahb_slave.addr_q[4]$_DFF_P_/QN
connect spare_g53_nand1/Y           new:m1_dec_common_n                             # ~(~a4 & ~a6 & ~a7 & a16)
connect spare_g53_nor1/A            pin:u_ahb_slave.addr_q[3]$_DFF_P_/QN
connect spare_g53_nor1/B            pin:u_ahb_slave.addr_q[5]$_DFF_P_/QN
connect spare_g53_nor1/Y            new:m1_dec_a35                                  # a3 & a5
connect spare_g53_nand2/A           new:m1_dec_a35
connect spare_g53_nand2/B           new:m1_addr2_qn
connect spare_g53_nand2/Y           new:m1_dec_low10_n                              # ~(~a2 & a3 & a5)
connect spare_g53_nor2/A            new:m1_dec_common_n
connect spare_g53_nor2/B            new:m1_dec_low10_n
connect spare_g53_nor2/Y            new:m1_rev_sel                                  # index 10: REVISION
connect spare_g53_nand3/A           pin:u_ahb_slave.addr_q[3]$_DFF_P_/QN
connect spare_g53_nand3/B           pin:u_ahb_slave.addr_q[5]$_DFF_P_/QN
connect spare_g53_nand3/Y           new:m1_dec_n35                                  # a3 | a5
connect spare_g53_ao0/A1            new:m1_dec_n35
connect spare_g53_ao0/A2            new:m1_dec_n35
connect spare_g53_ao0/B1            new:m1_addr2_qn
connect spare_g53_ao0/B2            new:m1_addr2_qn
connect spare_g53_ao0/Y             new:m1_dec_low1_n                               # ~(a2 & ~a3 & ~a5)
connect spare_g53_nor3/A            new:m1_dec_common_n
connect spare_g53_nor3/B            new:m1_dec_low1_n
connect spare_g53_nor3/Y            new:m1_status_sel                               # index 1: STATUS itself
connect spare_g53_buf0/A            new:m1_rev_sel
connect spare_g53_buf0/Y            new:m1_rev_sel_far
connect spare_g53_buf1/A            new:m1_status_sel
connect spare_g53_buf1/Y            new:m1_status_sel_far

# --- REVISION answers as STATUS: the slave sees index 10 as index 1 -------------------------------------------
# Index 1 is 000001 and index 10 is 001010, so a2 is set and a3 and a5 are cleared while m1_rev_sel is high.
# The response, its wait for a fresh snapshot and the read-only rule then follow STATUS's decode. Each
# remapped bit keeps its scan successor on the register's own output.
connect spare_g53_inv1/A            new:m1_addr2_qn
connect spare_g53_inv1/Y            new:m1_addr2                                    # a2
connect spare_g53_aoi1/A1           new:m1_addr2
connect spare_g53_aoi1/A2           new:m1_addr2
connect spare_g53_aoi1/B1           new:m1_rev_sel
connect spare_g53_aoi1/B2           new:m1_rev_sel
connect spare_g53_aoi1/Y            pin:u_ahb_slave.size_ok_q$_DFF_P_/SI            # ~(a2 | rev): the old ~a2 net
connect spare_g53_ao1/A1            pin:u_ahb_slave.addr_q[3]$_DFF_P_/QN
connect spare_g53_ao1/A2            pin:u_ahb_slave.addr_q[3]$_DFF_P_/QN
connect spare_g53_ao1/B1            new:m1_rev_sel
connect spare_g53_ao1/B2            new:m1_rev_sel
connect spare_g53_ao1/Y             new:m1_addr3_remap_n                            # ~(a3 & ~rev)
connect rebuffer2847/A              new:m1_addr3_remap_n
connect u_ahb_slave.addr_q[4]$_DFF_P_/SI    pin:u_ahb_slave.addr_q[3]$_DFF_P_/QN
connect spare_g53_aoi0/A1           pin:u_ahb_slave.addr_q[5]$_DFF_P_/QN
connect spare_g53_aoi0/A2           pin:u_ahb_slave.addr_q[5]$_DFF_P_/QN
connect spare_g53_aoi0/B1           new:m1_rev_sel
connect spare_g53_aoi0/B2           new:m1_rev_sel
connect spare_g53_aoi0/Y            new:m1_addr5_remap                              # a5 & ~rev
connect spare_g53_inv0/A            new:m1_addr5_remap
connect spare_g53_inv0/Y            new:m1_addr5_remap_n
connect rebuffer2850/A              new:m1_addr5_remap_n
connect u_ahb_slave.addr_q[3]$_DFF_P_/SI    pin:u_ahb_slave.addr_q[5]$_DFF_P_/QN

# --- REVISION's read data: 0x2101 in place of STATUS's bits (g42 and g39) -------------------------------------
# The read data registers load fabric_reset ? 0 : read_value. Bits 0, 8 and 13 are set and bits 1 and 2
# cleared while REVISION is read and the fabric is out of reset; STATUS's bit 3 is 0 for REVISION anyway.
connect spare_g42_inv0/A            new:m1_rev_sel_far
connect spare_g42_inv0/Y            new:m1_rev_sel_n
connect spare_g42_nor0/A            new:m1_rev_sel_n
connect spare_g42_nor0/B            pin:_104778_/B                                  # fabric_reset
connect spare_g42_nor0/Y            new:m1_rev_read                                 # rev & ~fabric_reset
connect spare_g42_ao0/A1            pin:u_ahb_slave.ahb_hrdata[0]$_SDFF_PP0_/D
connect spare_g42_ao0/A2            pin:u_ahb_slave.ahb_hrdata[0]$_SDFF_PP0_/D
connect spare_g42_ao0/B1            new:m1_rev_read
connect spare_g42_ao0/B2            new:m1_rev_read
connect spare_g42_ao0/Y             new:m1_hrdata0_d
connect u_ahb_slave.ahb_hrdata[0]$_SDFF_PP0_/D   new:m1_hrdata0_d
connect spare_g42_ao1/A1            pin:u_ahb_slave.ahb_hrdata[8]$_SDFF_PP0_/D
connect spare_g42_ao1/A2            pin:u_ahb_slave.ahb_hrdata[8]$_SDFF_PP0_/D
connect spare_g42_ao1/B1            new:m1_rev_read
connect spare_g42_ao1/B2            new:m1_rev_read
connect spare_g42_ao1/Y             new:m1_hrdata8_d
connect u_ahb_slave.ahb_hrdata[8]$_SDFF_PP0_/D   new:m1_hrdata8_d
# Bit 13's register abuts the NOR2 that drives it, so the change goes in at that gate's data input instead:
# NOR2(x & ~rev, fabric_reset) is the old value ORed with rev & ~fabric_reset
connect spare_g42_inv1/A            pin:_109298_/A                                  # x, read data bit 13 inverted
connect spare_g42_inv1/Y            new:m1_hrdata13_x_n
connect spare_g42_nor1/A            new:m1_hrdata13_x_n
connect spare_g42_nor1/B            new:m1_rev_sel_far
connect spare_g42_nor1/Y            new:m1_hrdata13_x
connect _109298_/A                  new:m1_hrdata13_x
connect spare_g42_inv2/A            pin:u_ahb_slave.ahb_hrdata[2]$_SDFF_PP0_/D
connect spare_g42_inv2/Y            new:m1_hrdata2_n
connect spare_g42_nor2/A            new:m1_hrdata2_n
connect spare_g42_nor2/B            new:m1_rev_sel_far
connect spare_g42_nor2/Y            new:m1_hrdata2_d
connect u_ahb_slave.ahb_hrdata[2]$_SDFF_PP0_/D   new:m1_hrdata2_d
connect spare_g39_ao0/A1            pin:u_ahb_slave.ahb_hrdata[1]$_SDFF_PP0_/D
connect spare_g39_ao0/A2            new:m1_rev_sel_n
connect spare_g39_ao0/Y             new:m1_hrdata1_d
connect u_ahb_slave.ahb_hrdata[1]$_SDFF_PP0_/D   new:m1_hrdata1_d

# --- STATUS[3]: status_stalled_q & ~core_reset when STATUS itself is read (g39) ---------------------------------
connect spare_g39_nand0/A           new:m1_status_sel_far
connect spare_g39_nand0/B           pin:u_ahb_slave.u_core_notice.u_req_sync.sync_q$_DFF_P_/QN   # ~core_reset
connect spare_g39_nand0/Y           new:m1_stalled_sel_n
connect spare_g39_ao1/A1            new:m1_copy_qn
connect spare_g39_ao1/A2            new:m1_copy_qn
connect spare_g39_ao1/B1            pin:_104778_/B                                  # fabric_reset
connect spare_g39_ao1/B2            pin:_104778_/B
connect spare_g39_ao1/Y             new:m1_stalled_off
connect spare_g39_nor0/A            new:m1_stalled_sel_n
connect spare_g39_nor0/B            new:m1_stalled_off
connect spare_g39_nor0/Y            new:m1_stalled_read
connect spare_g39_nor1/A            pin:u_ahb_slave.ahb_hrdata[3]$_SDFF_PP0_/D
connect spare_g39_nor1/B            new:m1_stalled_read
connect spare_g39_nor1/Y            new:m1_hrdata3_n
connect spare_g39_inv2/A            new:m1_hrdata3_n
connect spare_g39_inv2/Y            new:m1_hrdata3_d
connect u_ahb_slave.ahb_hrdata[3]$_SDFF_PP0_/D   new:m1_hrdata3_d
