# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macro channels
# Each MY weight macro faces its R0 partner across a channel. The channel centres set the M9 pattern.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256" || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set partner_left {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[[$other getMaster] getName] eq "fakeram7_256x256" && [$other getOrient] eq "R0"
            && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
            lappend partner_left [$other_box xMin]
        }
    }
    set centre [expr {([$box xMax] + [tcl::mathfunc::min {*}$partner_left]) / 2.0 / $dbu}]
    if {[lsearch -real $channel_centres $centre] < 0} {
        lappend channel_centres $centre
    }
}
set channel_centres [lsort -real $channel_centres]
set channel_pitch [expr {[lindex $channel_centres 1] - [lindex $channel_centres 0]}]

# Core grid
# The rails on M1 and M2 climb to the M9 straps by via stacks. The M9 pitch is a third of the channel
# pitch, so that one VDD and VSS pair lies over the middle of each channel. At about 27 um the rails
# and stacks drop under 0.5% of the supply for 60 mW of cells, well inside the 3% limit.
set strap_width 1.6
set strap_spacing 2.0
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_pitch [expr {$channel_pitch / 3.0}]
set pair_middle [expr {$strap_width + $strap_spacing / 2.0}]
set m9_offset [expr {fmod([lindex $channel_centres 0] - $core_left - $pair_middle, $m9_pitch)}]
if {$m9_offset < 0} {
    set m9_offset [expr {$m9_offset + $m9_pitch}]
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}

# Feed the rails that the keep-out cuts
# In the keep-out's rows the rails end at its edges, and the M9 pair over the keep-out has no rails to drop
# to, so the rails west of it hang about 19 um from their last stack. An M3 pair just outside each edge
# ties those ends to the whole rails above and below the keep-out, whose stacks stand a few um away. The
# pairs lie outside the keep-out and the corridor and below M8, so the abstract does not change.
set keepout {}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    if {abs($width - 25.0) < 0.01 && abs($height - 25.0) < 0.01} {
        set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
if {$keepout eq ""} {
    utl::error FLW 971 "no 25 um placement blockage for the keep-out"
}
lassign $keepout keepout_left keepout_right
set feed_width 0.306
set feed_spacing 0.216
set feed_gap 0.36
set feed_pair [expr {2 * $feed_width + $feed_spacing}]
set core_width [expr {([[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]) / double($dbu)}]
foreach feed_left [list [expr {$keepout_left - $feed_gap - $feed_pair}] [expr {$keepout_right + $feed_gap}]] {
    add_pdn_stripe -grid core -layer M3 -width $feed_width -spacing $feed_spacing -pitch $core_width \
        -offset [expr {$feed_left - $core_left}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M2 M3}

# Stack the rails up to M9
# Each stack is held to six cuts a row at a pitch of 0.08 um. Stacks as wide as the 1.6 um strap leave
# M7 pads wider than the 0.64 um that the layer allows, and the default V6 arrays are 34 nm apart where
# the rule asks for 45.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.08 -max_columns 6

# Macro grids
# M5 straps take the macros' M4 supply pins up to M8 straps, which join the M9 straps of the core grid.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo 2 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.8 -offset 1.0
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch 10.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
# The M6 pads of these stacks run along the 0.12 um M5 straps, so their rows are capped like the core's.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
