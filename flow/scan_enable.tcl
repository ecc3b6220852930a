# Scan enable tree

# Buffer the case-analysis ports
# scan_en reaches every scan flop and clock gate, but repair_design leaves the nets of ports under case
# analysis alone unless told otherwise.
repair_design -case_ports
