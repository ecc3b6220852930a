# Timing repair on routed wires

# Read the constraints against the routed tree
# The port budgets count from the register nearest the mean clock arrival, which is found again on
# extracted wires, since the router moves it by a few ps from the global route estimate.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold and setup, then route and extract again
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $rules]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
