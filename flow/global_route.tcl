# Keep-out check before global routing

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
