# Database to Verilog

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
