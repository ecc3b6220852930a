# Keep-out and port budgets before global routing

# Locate the keep-out
# It is 25 um square, centred at 40% of the die width and 55% of its height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {12.5 * $dbu}]
set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
set keepout [list [expr {round($centre_x - $half)}] [expr {round($centre_y - $half)}] \
    [expr {round($centre_x + $half)}] [expr {round($centre_y + $half)}]]

# Find its routing blockages
# Routing must not start unless M1 to M4 are blocked over the whole keep-out.
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] <= $x0 + 1 && [$box yMin] <= $y0 + 1 && [$box xMax] >= $x1 - 1 && [$box yMax] >= $y1 - 1} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4} {
    if {$layer ni $blocked_layers} {
        utl::error FLW 961 "the keep-out has no routing blockage on $layer"
    }
}
utl::info FLW 962 "keep-out blocked on [lsort -unique $blocked_layers]"

# Ease the reserve on the upper layers
# The platform holds back a quarter of every layer for pin access. Above M3 there are no cell pins, and
# the overflow that the full reserve left there (M6 above all) lay on free tracks, so the upper layers keep
# a smaller reserve.
set_global_routing_layer_adjustment M4-M7 0.15

# Anchor the port budgets to the repaired tree
# The constraints count port delays from the register nearest the mean clock arrival, and the repairs since
# the clock tree stage have moved that mean. They are read again before the repairs on global routes, so
# that hold at the ports (scan_in to the first SI above all) counts from the tree as it now stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]

# Keep the spare tie nets on M2 to M4
source_env_var_if_exists SPARE_ROUTING_TCL
