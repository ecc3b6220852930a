# Wire planted in the keep-out

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the square by its M3 obstruction
set square {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3"} {
        set square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$square eq {}} {
    error "plant keep-out wire: no M3 obstruction in $::env(ODB)"
}
lassign $square left bottom right top

# Add a net with one 2 um M3 wire across the middle of the square
# M3 runs vertically, and its tracks lie on a 36 nm pitch from the origin.
set dbu [$block getDbUnitsPerMicron]
set x [expr {(($left + $right) / 2) / 36 * 36}]
set y [expr {($bottom + $top) / 2}]
set net [odb::dbNet_create $block planted_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - $dbu}]
$encoder addPoint $x [expr {$y + $dbu}]
$encoder end
puts [format "plant keep-out wire: net planted_keepout_wire on M3 at x = %.3f um, y = %.3f to %.3f um" \
    [expr {double($x) / $dbu}] [expr {double($y - $dbu) / $dbu}] [expr {double($y + $dbu) / $dbu}]]
write_db $::env(OUTPUT_ODB)
