# A change that the metal-only stage must refuse
# addr_q[2] and its scan successor leave their net, and nothing joins it where they were, so the cut would
# strip the net's whole via stack at the registers, up through V4 to its M5 run.
connect u_ahb_slave.addr_q[2]$_DFF_P_/QN    new:check_addr2_qn
connect u_ahb_slave.size_ok_q$_DFF_P_/SI    new:check_addr2_qn
