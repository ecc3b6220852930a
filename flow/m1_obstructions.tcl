# Routing obstructions of the base on the change's database

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# List the obstructions of the base's final database
# The final stage deletes them before it writes the DEF, so the change's database, which is read from that DEF,
# has none. The metal-only stage routes with them in place, and the abstract finds the keep-out and the
# corridor by them.
if {![info exists ::env(OUTPUT_ODB)]} {
    set out [open $::env(OBSTRUCTIONS) w]
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        puts $out [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
    }
    close $out
    if {$count == 0} {
        error "m1 obstructions: no routing obstruction in $::env(ODB)"
    }
    puts "m1 obstructions: listed $count routing obstructions of $::env(ODB)"
    exit
}

# Add each listed obstruction that the change's database lacks
set present {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set source [open $::env(OBSTRUCTIONS) r]
set listed [split [string trim [read $source]] \n]
close $source
set added 0
foreach entry $listed {
    if {$entry in $present} { continue }
    lassign $entry layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr added
}

# Check that the database holds the base's obstructions and no others
set held [llength [$block getObstructions]]
if {$held != [llength $listed]} {
    error "m1 obstructions: $held obstructions in $::env(ODB) with the base's added, against [llength $listed] in the base"
}
puts "m1 obstructions: added $added of [llength $listed] routing obstructions of the base"
write_db $::env(OUTPUT_ODB)
puts "m1 obstructions: wrote $::env(OUTPUT_ODB)"
