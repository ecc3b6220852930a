# Blockages taken away before the fill

# Remove the feed pairs' placement blockages
# They are the hard blockages that lie within 1 um of an M3 feed pair, which runs the height of the core.
# Fill cells may stand under the pairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
set feeds {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M3" && [$wire yMax] - [$wire yMin] > 0.5 * [$core dy]} {
                lappend feeds [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    foreach feed $feeds {
        lassign $feed x0 x1
        if {[$box xMin] >= $x0 - $reach && [$box xMax] <= $x1 + $reach} {
            odb::dbBlockage_destroy $blockage
            incr removed
            break
        }
    }
}
utl::info FLW 983 "removed $removed feed pair blockages"
