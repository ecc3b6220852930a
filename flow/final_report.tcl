# Final timing by corner

# Read the extracted wires for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints against the final tree
# The port budgets then count from the register nearest the mean clock arrival of this layout, as at
# sign-off, and not from the one that the global route stage found.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Report setup, hold and limits
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Summarize the run
# The timer returns seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
utl::info FLW 970 [format "final setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $setup $setup_total $hold $hold_total]
