# Taps and end caps

# Cut the rows at the placement blockages
# tapcell cuts rows only around macros. The keep-out must have no rails, and the strip beside it no rows,
# so every row piece under a hard placement blockage is removed before the taps go in. The cut reaches one
# row height past the blockage, so that no rail ends against the keep-out's routing blockages.
set block [ord::get_db_block]
set row_box [[lindex [$block getRows] 0] getBBox]
set margin [expr {[$row_box yMax] - [$row_box yMin]}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set blocked [$blockage getBBox]
    set cut [odb::Rect]
    $cut init [expr {[$blocked xMin] - $margin}] [expr {[$blocked yMin] - $margin}] \
        [expr {[$blocked xMax] + $margin}] [expr {[$blocked yMax] + $margin}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$cut yMin] || [$box yMin] >= [$cut yMax]
            || [$box xMax] <= [$cut xMin] || [$box xMin] >= [$cut xMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left_sites [expr {max(0, ([$cut xMin] - [$box xMin]) / $site_width)}]
        set right_start [expr {[$box xMin] + (([$cut xMax] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {max(0, ([$box xMax] - $right_start) / $site_width)}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $site_width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $site_width
        }
    }
}

# Place taps and end caps
# A tap every 25 um keeps each site within the kit's 30 um of a tap.
set tap_master_name $::env(TAP_CELL_NAME)
tapcell \
    -distance 25 \
    -tapcell_master $tap_master_name \
    -endcap_master $tap_master_name \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Tap the rows that tapcell left bare
# Rows in the macro channels are too short for tapcell's pattern. Each gets one tap in its middle, which
# keeps every site within 30 um of a tap.
set tap_master [[ord::get_db] findMaster $tap_master_name]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getOrigin] x y
        dict lappend taps_by_row $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {$tapped} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "TAP_row_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
}
utl::info FLW 911 "added $added taps in short rows"
