# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Collect the open rows
# The floorplan cut the rows at the macros' halos and at the keep-out, so a point on a row is open unless
# a macro or a hard placement blockage covers it as well.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set ::blocked_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::blocked_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set ::open_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set middle [expr {($y0 + $y1) / 2}]
    if {[inside [expr {($x0 + $x1) / 2}] $middle $::macro_boxes] || [inside [expr {($x0 + $x1) / 2}] $middle $::blocked_boxes]} {
        continue
    }
    lappend ::open_rows [list $x0 $y0 $x1 $y1 $row]
}
if {$::open_rows eq {}} {
    utl::error FLW 951 "spares: no open rows"
}

proc on_open_row {x y} {
    global open_rows macro_boxes blocked_boxes
    foreach row $open_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return [expr {![inside $x $y $macro_boxes] && ![inside $x $y $blocked_boxes]}]
        }
    }
    return 0
}

# Nearest open point, one micron inside a row's ends
proc nearest_open {x y} {
    global open_rows
    set best {}
    foreach row $open_rows {
        lassign $row x0 y0 x1 y1
        set row_x [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
        set row_y [expr {($y0 + $y1) / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return $best
}

# Lay the staggered grid
# Points 50 um apart along a row of groups, rows of groups 25 um apart and every other row shifted by
# 25 um keep every open point within 25 um (Manhattan) of a point. The grid starts 37.5 um east of the
# core's south-west corner, the phase at which the fewest groups reached every row within 27 um of the
# floorplan. It runs one step past the core on every side, so that the points lost outside the core or on
# a macro can move to its edge.
set pitch 50.0
set row_pitch 25.0
set phase 37.5
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set grid_points {}
set moved_points {}
set grid_row 0
for {set y [expr {$core_y0 - $row_pitch}]} {$y < $core_y1 + $row_pitch} {set y [expr {$y + $row_pitch}]} {
    set shift [expr {($grid_row % 2) ? $row_pitch : 0.0}]
    for {set x [expr {$core_x0 + $phase + $shift - $pitch}]} {$x < $core_x1 + $pitch} {set x [expr {$x + $pitch}]} {
        if {[on_open_row $x $y]} {
            lappend grid_points [list $x $y grid]
        } else {
            lassign [nearest_open $x $y] distance open_x open_y
            if {$distance <= $row_pitch} {
                lappend moved_points [list $open_x $open_y edge $distance]
            }
        }
    }
    incr grid_row
}

# Find the channels of the macro wall
# A channel is a stack of short rows with a macro at both ends. It gets two groups, at a quarter and at
# three quarters of its height.
set channel_rows [dict create]
foreach row $::open_rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 > 20.0} {
        continue
    }
    set west_macro 0
    set east_macro 0
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$y0 >= $my0 && $y1 <= $my1} {
            if {$mx1 <= $x0 && $x0 - $mx1 < 5.0} {
                set west_macro 1
            }
            if {$mx0 >= $x1 && $mx0 - $x1 < 5.0} {
                set east_macro 1
            }
        }
    }
    if {$west_macro && $east_macro} {
        dict lappend channel_rows [list $x0 $x1] [list $y0 $y1]
    }
}
set channel_points {}
set channels 0
dict for {extent spans} $channel_rows {
    lassign $extent x0 x1
    set spans [lsort -real -index 0 $spans]
    set bottom [lindex $spans 0 0]
    set top [lindex $spans 0 1]
    foreach span [concat [lrange $spans 1 end] [list {}]] {
        if {$span ne {} && abs([lindex $span 0] - $top) < 0.01} {
            set top [lindex $span 1]
            continue
        }
        foreach share {0.25 0.75} {
            set point_y [expr {$bottom + $share * ($top - $bottom)}]
            lassign [nearest_open [expr {($x0 + $x1) / 2}] $point_y] distance open_x open_y
            lappend channel_points [list $open_x $open_y channel]
        }
        incr channels
        if {$span ne {}} {
            lassign $span bottom top
        }
    }
}

# Keep the groups apart
# Grid points come first, then the channels' groups, then the points moved to an edge, nearest first. A
# group within 20 um of one already kept is dropped.
set spacing 20.0
set candidates [concat $grid_points $channel_points [lsort -real -index 3 $moved_points]]
set groups {}
foreach candidate $candidates {
    lassign $candidate x y kind
    set near 0
    foreach group $groups {
        if {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y) < $spacing} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend groups $candidate
    }
}
set groups [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 1] - [lindex $b 1]}]
    if {abs($dy) > 0.01} { return [expr {$dy < 0 ? -1 : 1}] }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $groups]

# Read the SLVT map of release 2.0
# A group whose surroundings within 25 um held SLVT cells at more than twice the block's share, with 100
# cells or more, stands among tight paths and gets SLVT twins and stronger buffers.
set map_file $::env(SPARE_SLVT_MAP)
set ::tiles {}
set map_cells 0
set map_slvt 0
set handle [open $map_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        utl::error FLW 952 "spares: unreadable line in $map_file: $line"
    }
    lassign $line tile_x tile_y cells slvt
    lappend ::tiles [list [expr {$tile_x + 2.5}] [expr {$tile_y + 2.5}] $cells $slvt]
    incr map_cells $cells
    incr map_slvt $slvt
}
close $handle
if {$map_cells == 0} {
    utl::error FLW 953 "spares: no cells in $map_file"
}
set block_share [expr {double($map_slvt) / $map_cells}]

proc slvt_share {x y} {
    global tiles
    set cells 0
    set slvt 0
    foreach tile $tiles {
        lassign $tile tile_x tile_y tile_cells tile_slvt
        if {abs($tile_x - $x) + abs($tile_y - $y) <= 25.0} {
            incr cells $tile_cells
            incr slvt $tile_slvt
        }
    }
    return [list $cells [expr {$cells ? double($slvt) / $cells : 0.0}]]
}

# Cells of a group
# Inputs of the NAND, AOI and inverter cells go to the tie-high cell and all others to the tie-low cell,
# the flops' clock, scan enable and scan input included.
set group_cells {
    ff0 SDFHx1_ASAP7_75t_L low
    ff1 SDFHx1_ASAP7_75t_L low
    nand0 NAND2x1_ASAP7_75t_L high
    nand1 NAND2x1_ASAP7_75t_L high
    nand2 NAND2x1_ASAP7_75t_L high
    nand3 NAND2x1_ASAP7_75t_L high
    nor0 NOR2x1_ASAP7_75t_L low
    nor1 NOR2x1_ASAP7_75t_L low
    nor2 NOR2x1_ASAP7_75t_L low
    nor3 NOR2x1_ASAP7_75t_L low
    aoi0 AOI22x1_ASAP7_75t_L high
    aoi1 AOI22x1_ASAP7_75t_L high
    oai0 OAI22x1_ASAP7_75t_L low
    oai1 OAI22x1_ASAP7_75t_L low
    xor0 XOR2x2_ASAP7_75t_L low
    ao0 AO22x1_ASAP7_75t_L low
    ao1 AO22x1_ASAP7_75t_L low
    inv0 INVx1_ASAP7_75t_L high
    inv1 INVx1_ASAP7_75t_L high
    inv2 INVx1_ASAP7_75t_L high
    buf0 BUFx2_ASAP7_75t_L low
    buf1 BUFx2_ASAP7_75t_L low
}
set dense_cells {
    nand_slvt NAND2x1_ASAP7_75t_SL high
    inv_slvt INVx1_ASAP7_75t_SL high
    buf_slvt BUFx2_ASAP7_75t_SL low
    bufx4_0 BUFx4_ASAP7_75t_L low
    bufx4_1 BUFx4_ASAP7_75t_L low
}

# Place the groups
# Each group's cells go on three rows around its point, and the detailed placer legalizes them with the
# logic. Gates and tie cells are kept from the repairs. The flops are not, because the tree builder stops
# at a flop that it may not touch.
proc place_cell {inst x y} {
    global open_rows
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [um [[$inst getMaster] getWidth]]
    set best {}
    foreach row $open_rows {
        lassign $row x0 y0 x1 y1 db_row
        if {$y < $y0 || $y >= $y1 || $x1 - $x0 < $width} {
            continue
        }
        set row_x [expr {min(max($x, $x0), $x1 - $width)}]
        if {$best eq {} || abs($row_x - $x) < abs([lindex $best 0] - $x)} {
            set best [list $row_x $y0 $db_row]
        }
    }
    if {$best eq {}} {
        lassign [nearest_open $x $y] distance open_x open_y
        place_cell $inst $open_x $open_y
        return
    }
    lassign $best row_x row_y db_row
    $inst setOrient [$db_row getOrient]
    $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set spare_count 0
set dense_groups 0
set index 0
foreach group $groups {
    lassign $group x y kind
    set name [format "spare_g%02d" [incr index]]
    lassign [slvt_share $x $y] local_cells local_share
    set cells $group_cells
    if {$local_cells >= 100 && $local_share > 2 * $block_share} {
        set cells [concat $cells $dense_cells]
        incr dense_groups
        set kind "$kind, dense"
    }

    # Make the tie nets
    set nets [dict create]
    foreach {level master} [list low $tie_low high $tie_high] {
        set tie [odb::dbInst_create $block $master ${name}_tie$level]
        set net [odb::dbNet_create $block ${name}_tie_$level]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $tie setDoNotTouch 1
        dict set nets $level $net
    }

    # Make the cells and tie their inputs
    set placed [list [$block findInst ${name}_tielow] [$block findInst ${name}_tiehigh]]
    foreach {role master_name level} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 954 "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${name}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $level]
            }
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        lappend placed $inst
        incr spare_count
    }

    # Set the cells on the three open rows nearest to the point
    set near_rows {}
    foreach row $::open_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
            lappend near_rows [list [expr {abs(($y0 + $y1) / 2 - $y)}] [expr {($y0 + $y1) / 2}]]
        }
    }
    set near_rows [lrange [lsort -real -index 0 $near_rows] 0 2]
    set widths 0.0
    foreach inst $placed {
        set widths [expr {$widths + [um [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$widths / [llength $near_rows]}]
    set cursor 0.0
    set row_index 0
    foreach inst $placed {
        if {$cursor > $row_width} {
            set cursor 0.0
            incr row_index
        }
        place_cell $inst [expr {$x - $row_width / 2 + $cursor}] [lindex $near_rows $row_index 1]
        set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    }
    utl::info FLW 955 [format "%s at %.1f %.1f (%s): %d cells, SLVT share %.1f%% of %d cells near" \
        $name $x $y $kind [expr {[llength $placed] - 2}] [expr {100 * $local_share}] $local_cells]
}
utl::info FLW 956 "spares: $index groups ($channels channels, $dense_groups dense), $spare_count cells and [expr {2 * $index}] tie cells"
