# Block abstract with the monitor site open

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the keep-out and the corridor among the routing obstructions
# The floorplan blocks the square on each layer below M5 and the monitor corridor above it. Every box must
# touch the square, which is the one that also holds a placement blockage.
set openings [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend openings [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set square {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $openings M1] && $candidate in [dict get $openings M1]} {
        set square $candidate
    }
}
if {$square eq {}} {
    utl::error FLW 911 "no routing obstruction on M1 has a placement blockage of the same size: [dict get $openings]"
}
lassign $square left bottom right top
dict for {layer boxes} $openings {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > $right || $x1 < $left || $y0 > $top || $y1 < $bottom} {
            utl::error FLW 912 "the obstruction $box on $layer does not touch the keep-out"
        }
    }
}

# Check that no cell stands in the square
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        utl::error FLW 913 "instance [$inst getName] overlaps the keep-out"
    }
}

# Check that no wire or via below M5 enters the square
# The abstract opens the square on those layers, so a parent may route there. Signal and supply wiring both
# count, since a metal-only change adds wires to a routed database.
proc below_m5 {layers} {
    foreach layer $layers {
        set level [$layer getRoutingLevel]
        if {$level >= 1 && $level <= 4} { return 1 }
    }
    return 0
}
proc via_layers {via} {
    return [list [$via getBottomLayer] [$via getTopLayer]]
}
set intruders {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [via_layers $via]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom
                    && [below_m5 $layers]} {
                lappend intruders [$net getName]
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [via_layers $via]
            } else {
                set layers [list [$box getTechLayer]]
            }
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom
                    && [below_m5 $layers]} {
                lappend intruders [$net getName]
                break
            }
        }
    }
}
set intruders [lsort -unique $intruders]
if {$intruders ne {}} {
    utl::error FLW 916 "[llength $intruders] nets have wiring below M5 in the keep-out: [lrange $intruders 0 9]"
}

# Open the implant layers with the square too, because it holds no cells
set highest 0
foreach layer [dict keys $openings] {
    set number [[$tech findLayer $layer] getNumber]
    if {[string match {M[1-4]} $layer] && $number > $highest} {
        set highest $number
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] < $highest && ![dict exists $openings [$layer getName]]} {
        dict set openings [$layer getName] [list $square]
    }
}
set square_um [lmap value $square { expr {double($value) / $dbu} }]
utl::info FLW 914 [format "keep-out %.3f %.3f %.3f %.3f um; openings on %s" {*}$square_um [lsort [dict keys $openings]]]

# Write the abstract with whole-block obstructions
set lef $::env(OUTPUT)
write_abstract_lef -bloat_occupied_layers $lef.full

# Cut the openings out of the obstructions
proc cut_square {rectangle square} {
    lassign $rectangle x0 y0 x1 y1
    lassign $square left bottom right top
    if {$x0 >= $right || $x1 <= $left || $y0 >= $top || $y1 <= $bottom} {
        return [list $rectangle]
    }
    set pieces {}
    foreach piece [list \
            [list $x0 $y0 [expr {min($x1, $left)}] $y1] \
            [list [expr {max($x0, $right)}] $y0 $x1 $y1] \
            [list [expr {max($x0, $left)}] $y0 [expr {min($x1, $right)}] [expr {min($y1, $bottom)}]] \
            [list [expr {max($x0, $left)}] [expr {max($y0, $top)}] [expr {min($x1, $right)}] $y1]] {
        lassign $piece a b c d
        if {$c > $a && $d > $b} {
            lappend pieces $piece
        }
    }
    return $pieces
}

set source [open $lef.full r]
set output [open $lef w]
# Copy the abstract with a title
# The run and the commit stand only in the manifest, so that a rebuild of the same layout gives the same
# abstract. The tool's own stamp is dropped, because the project names its tools only in tools/.
puts $output "# Ascoli-RNNT abstract"
puts $output "# Generated by make views (flow/abstract.tcl) from $::env(ODB). Do not edit."
puts $output [format "# The keep-out %.3f %.3f %.3f %.3f um is open below M5, and the monitor corridor above it." {*}$square_um]
# Leave out the SLVT implant layers
# Only data cells are SLVT, and the LVT implant's obstruction already covers the whole block with the same
# opening. Left out, they keep the abstract that of release 1.0, which a parent may already hold.
set left_out {SLVTN SLVTP}
set in_obstructions 0
set opened {}
set layer ""
while {[gets $source line] >= 0} {
    if {[regexp {^# generated-by:} $line]} {
        continue
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer in $left_out} {
            continue
        }
    } elseif {$in_obstructions && $layer in $left_out} {
        continue
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {[dict exists $openings $layer]} {
            set pieces [list [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
            foreach opening [dict get $openings $layer] {
                set cut {}
                foreach piece $pieces {
                    lappend cut {*}[cut_square $piece $opening]
                }
                set pieces $cut
            }
            foreach piece $pieces {
                puts $output [format "%sRECT  %s ;" $indent [join [lmap value $piece { format %.3f [expr {double($value) / $dbu}] }]]]
            }
            lappend opened $layer
            continue
        }
    }
    puts $output $line
}
close $source
close $output
file delete $lef.full

set opened [lsort -unique $opened]
foreach layer [dict keys $openings] {
    if {$layer ni $opened && [[$tech findLayer $layer] getType] eq "ROUTING"} {
        utl::error FLW 915 "the abstract has no obstruction on $layer to open"
    }
}
puts "abstract: wrote $lef, openings on $opened, left out [join $left_out {, }]"
