# Macro wall, frame buffer and keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Find the macros by master
set weights [macros_of fakeram7_256x256]
set frame [macros_of fakeram7_64x256]
if {[llength $weights] != 8 || [llength $frame] != 1} {
    utl::error FLW 901 "expected 8 weight macros and 1 frame buffer, found [llength $weights] and [llength $frame]"
}
set weight_master [[$block findInst [lindex $weights 0]] getMaster]
set macro_width [expr {[$weight_master getWidth] / double($dbu)}]
set macro_height [expr {[$weight_master getHeight] / double($dbu)}]

# Keep-out for the process monitor and thermal sensor
set keepout_size 25.0
set keepout_left [expr {0.40 * $die_width - $keepout_size / 2}]
set keepout_bottom [expr {0.55 * $die_height - $keepout_size / 2}]
set keepout_right [expr {$keepout_left + $keepout_size}]
set keepout_top [expr {$keepout_bottom + $keepout_size}]

# Lay out the weight wall
# Each pair of macros, 2k west in MY and 2k+1 east in R0, turns its pins (left edge, M4) towards a
# shared channel that holds the pair's gather stage. Pairs stand back to back, and the wall sits
# flush with the east, north and south core edges so that no short row is left outside it.
set channel 14.0
set pair_width [expr {2 * $macro_width + $channel}]
set wall_left [expr {$core_right - 2 * $pair_width}]
if {$wall_left < $keepout_right} {
    utl::error FLW 902 "the weight wall (west edge $wall_left um) would cover the keep-out (east edge $keepout_right um)"
}

# place_macro moves a macro up onto the pin tracks, so the top row aims two M4 tracks below the core edge.
set row_bottoms [list [expr {$core_top - $macro_height - 0.096}] $core_bottom]
foreach name $weights index {0 1 2 3 4 5 6 7} {
    set pair [expr {($index / 2) % 2}]
    set row [expr {$index / 4}]
    set x [expr {$wall_left + $pair * $pair_width}]
    set orientation MY
    if {$index % 2} {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x [lindex $row_bottoms $row]] -orientation $orientation
}

# Place the frame buffer in the south-west corner
# It stays clear of the middle of the west edge, where the encoder pins enter, and faces its pins east
# towards the operand unit.
place_macro -macro_name $frame -location [list $core_left $core_bottom] -orientation MY

# Hold the macros where they stand
foreach name [concat $weights $frame] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Check the macros against the core and the keep-out
foreach name [concat $weights $frame] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 905 "macro $name lies outside the core"
    }
    if {[$box xMin] < $keepout_right * $dbu && [$box xMax] > $keepout_left * $dbu
        && [$box yMin] < $keepout_top * $dbu && [$box yMax] > $keepout_bottom * $dbu} {
        utl::error FLW 903 "macro $name overlaps the keep-out"
    }
}

# Block the keep-out
# No cells, and no wires below M5. Rows are cut at the placement blockage, so it gets no rails either.
proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set keepout_box [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] {um_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Keep a corridor to the north edge for the monitor site
# The site's own signals and supply leave the square upwards, so the block leaves a 5 um strip free on M7
# from the square to the north edge, and M5 and M6 free where the strip crosses the square, for the vias
# down to M4. The strip ends 1 um inside the square's east edge, between the pairs of M9 straps, whose
# via stacks reach every layer.
set corridor_right [expr {$keepout_right - 1.0}]
set corridor_left [expr {$corridor_right - 5.0}]
set corridor_box [lmap value [list $corridor_left $keepout_bottom $corridor_right $die_height] {um_to_dbu $value}]
set corridor_foot [lmap value [list $corridor_left $keepout_bottom $corridor_right $keepout_top] {um_to_dbu $value}]
odb::dbObstruction_create $block [$tech findLayer M7] {*}$corridor_box
foreach layer {M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corridor_foot
}
utl::info FLW 906 [format "monitor corridor x %.2f to %.2f um, M7 from y = %.2f um to the north edge" \
    $corridor_left $corridor_right $keepout_bottom]

# Block the strip beside the wall
# A strip under 14 um between the keep-out and the wall would hold rows too short for a tap.
if {$wall_left - $keepout_right < 14.0} {
    set strip_box [lmap value [list $keepout_right $keepout_bottom $wall_left $keepout_top] {um_to_dbu $value}]
    odb::dbBlockage_create $block {*}$strip_box
}
utl::info FLW 904 [format "keep-out %.2f %.2f %.2f %.2f um, weight wall from x = %.2f um" \
    $keepout_left $keepout_bottom $keepout_right $keepout_top $wall_left]
