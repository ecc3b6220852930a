# Placement blockages under the keep-out's feed pairs

# Find the M3 feed pairs
# The pairs beside the keep-out run the height of the core on M3. A cell under one can reach M3 only
# sideways on M2, and two such cells side by side left shorts that the router could not mend, so no cell
# is placed under a pair. The blockages stand from global placement, so that the placer sees them, and are
# taken away again before the fill cells go in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set feeds {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3"} {
                continue
            }
            if {[$wire yMax] - [$wire yMin] > 0.5 * [$core dy]} {
                lappend feeds [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
if {[llength $feeds] == 0} {
    utl::error FLW 981 "no M3 feed beside the keep-out"
}

# Join each pair, with two sites to spare on both sides
set feeds [lsort -integer -index 0 $feeds]
set strips {}
foreach feed $feeds {
    lassign $feed x0 x1
    set x0 [expr {$x0 - 2 * $site_width}]
    set x1 [expr {$x1 + 2 * $site_width}]
    if {[llength $strips] > 0 && $x0 <= [lindex $strips end 1]} {
        lset strips end 1 [expr {max($x1, [lindex $strips end 1])}]
    } else {
        lappend strips [list $x0 $x1]
    }
}

# Free parts of each row under a strip
# Taps and end caps are fixed and may stand under a pair, so each row's part of a strip is cut around
# them. Rows with the same free parts are joined into one blockage.
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set blockages 0
foreach strip $strips {
    lassign $strip strip_x0 strip_x1
    set runs {}
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
        set box [$row getBBox]
        set x0 [expr {max($strip_x0, [$box xMin])}]
        set x1 [expr {min($strip_x1, [$box xMax])}]
        if {$x0 >= $x1} {
            continue
        }
        set parts [list [list $x0 $x1]]
        if {[dict exists $fixed_by_row [$box yMin]]} {
            foreach fixed [dict get $fixed_by_row [$box yMin]] {
                lassign $fixed fixed_x0 fixed_x1
                set cut {}
                foreach part $parts {
                    lassign $part part_x0 part_x1
                    if {$fixed_x1 <= $part_x0 || $fixed_x0 >= $part_x1} {
                        lappend cut $part
                        continue
                    }
                    if {$fixed_x0 > $part_x0} {
                        lappend cut [list $part_x0 $fixed_x0]
                    }
                    if {$fixed_x1 < $part_x1} {
                        lappend cut [list $fixed_x1 $part_x1]
                    }
                }
                set parts $cut
            }
        }
        foreach part $parts {
            lassign $part x0 x1
            set key "$x0 $x1"
            if {[dict exists $runs $key] && [lindex [dict get $runs $key] end 1] == [$box yMin]} {
                dict set runs $key [lreplace [dict get $runs $key] end end \
                    [list [lindex [dict get $runs $key] end 0] [$box yMax]]]
            } else {
                dict lappend runs $key [list [$box yMin] [$box yMax]]
            }
        }
    }
    dict for {key spans} $runs {
        lassign $key x0 x1
        foreach span $spans {
            odb::dbBlockage_create $block $x0 [lindex $span 0] $x1 [lindex $span 1]
            incr blockages
        }
    }
}
utl::info FLW 982 "blocked placement under [llength $strips] feed pairs with $blockages blockages"
