# Parent floorplan and routes through the monitor site

set here [file dirname [info script]]
source $here/settings.tcl
set work $::env(WORK)
set failures 0

# Read the kit and the block's abstract
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_verilog $here/ascoli_parent.v
link_design ascoli_parent

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster ascoli_rnnt]
set block_width [$master getWidth]
set block_height [$master getHeight]
puts [format "trial: block abstract %.3f x %.3f um from %s" [expr {double($block_width) / $dbu}] \
    [expr {double($block_height) / $dbu}] $::env(BLOCK_LEF)]

# Place the keep-out as the specification does, from the abstract's size
set half [expr {$keepout_size / 2}]
set square [lmap value [list \
        [expr {$keepout_x * $block_width / $dbu - $half}] [expr {$keepout_y * $block_height / $dbu - $half}] \
        [expr {$keepout_x * $block_width / $dbu + $half}] [expr {$keepout_y * $block_height / $dbu + $half}]] {
    expr {round($value * $dbu)}
}]
lassign $square square_left square_bottom square_right square_top
puts [format "trial: keep-out %.3f %.3f %.3f %.3f um in the block" {*}[lmap value $square { expr {double($value) / $dbu} }]]

# Place the corridor from the specification's rule
set corridor_right [expr {$square_right - round($corridor_inset * $dbu)}]
set corridor_left [expr {$corridor_right - round($corridor_width * $dbu)}]
set corridor [list $corridor_left $square_bottom $corridor_right $block_height]
set corridor_foot [list $corridor_left $square_bottom $corridor_right $square_top]
puts [format "trial: corridor %.3f %.3f %.3f %.3f um in the block" {*}[lmap value $corridor { expr {double($value) / $dbu} }]]

# Check the abstract's obstructions against the openings
# On each layer the rectangles must leave its opening free and cover the rest of the block exactly: the square
# below M5, the corridor's foot on M5 and M6, the corridor on M7, and nothing on M8 and M9.
set rectangles {}
foreach obstruction [$master getObstructions] {
    dict lappend rectangles [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set block_area [expr {double($block_width) * $block_height}]
set openings {}
foreach layer $keepout_layers {
    dict set openings $layer $square
}
foreach layer $corridor_foot_layers {
    dict set openings $layer $corridor_foot
}
foreach layer $corridor_layers {
    dict set openings $layer $corridor
}
foreach layer $covered_layers {
    dict set openings $layer {}
}
dict for {layer opening} $openings {
    set opening_area 0.0
    if {$opening ne {}} {
        lassign $opening open_left open_bottom open_right open_top
        set opening_area [expr {double($open_right - $open_left) * ($open_top - $open_bottom)}]
    }
    set area 0.0
    set boxes [expr {[dict exists $rectangles $layer] ? [dict get $rectangles $layer] : {}}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        if {$opening ne {} && $x0 < $open_right && $x1 > $open_left && $y0 < $open_top && $y1 > $open_bottom} {
            puts "trial: FAIL $layer obstruction $box overlaps its opening"
            incr failures
        }
    }
    foreach first $boxes {
        foreach second $boxes {
            if {$first ne $second && [lindex $first 0] < [lindex $second 2] && [lindex $first 2] > [lindex $second 0]
                && [lindex $first 1] < [lindex $second 3] && [lindex $first 3] > [lindex $second 1]} {
                puts "trial: FAIL $layer obstructions $first and $second overlap"
                incr failures
            }
        }
    }
    if {abs($area + $opening_area - $block_area) > 1.0} {
        puts [format "trial: FAIL %s obstructions cover %.1f um2, the block less its opening is %.1f um2" $layer \
            [expr {$area / $dbu / $dbu}] [expr {($block_area - $opening_area) / $dbu / $dbu}]]
        incr failures
    }
    puts "trial: $layer has [llength $boxes] obstructions around its opening"
}

# Check the pins against the interface's edges
set sides {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getMPins] {
        set box [$pin getBBox]
        set side inside
        if {[$box xMin] == 0} {
            set side west
        } elseif {[$box xMax] == $block_width} {
            set side east
        } elseif {[$box yMax] == $block_height} {
            set side north
        } elseif {[$box yMin] == 0} {
            set side south
        }
        set expected none
        dict for {edge patterns} $pin_edges {
            foreach pattern $patterns {
                if {[string match $pattern [$term getName]]} {
                    set expected $edge
                }
            }
        }
        dict incr sides $side
        if {$side ne $expected} {
            puts "trial: FAIL pin [$term getName] is on the $side edge, the interface puts it $expected"
            incr failures
        }
    }
}
puts "trial: block pins by edge: $sides"

# Size the die and place the block
set margin [expr {round($block_margin * $dbu)}]
set die_width [expr {double($block_width + 2 * $margin) / $dbu}]
set die_height [expr {double($block_height + 2 * $margin) / $dbu}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM
puts [format "trial: die %.3f x %.3f um, block at %.3f %.3f um" $die_width $die_height $block_margin $block_margin]

# Place the stand-in cells in the square
# Each goes onto the site and row under its spot, in the row's orientation.
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    break
}
dict for {name spot} $site_cells {
    lassign $spot fraction_x fraction_y
    set x [expr {$margin + $square_left + round($fraction_x * ($square_right - $square_left))}]
    set y [expr {$margin + $square_bottom + round($fraction_y * ($square_top - $square_bottom))}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - $y % $row_height}]
    set orientation R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orientation [$row getOrient]
        }
    }
    set cell [$block findInst $name]
    $cell setOrient $orientation
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    puts [format "trial: %s at %.3f %.3f um, %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}

# Place the parent's pins next to the block's
# The site's output then moves to the parent's north edge above the corridor, so that its route must pass
# through the corridor.
place_pins -hor_layers M4 -ver_layers M5
place_pin -pin_name site_out -layer M7 -location [list \
    [expr {double($margin + ($corridor_left + $corridor_right) / 2) / $dbu}] $die_height] -force_to_die_boundary

# Route every net
set_routing_layers -signal M2-M7
# The default global router laid the site's output over the block on M3, where it has no room, instead of
# climbing to M7 in the corridor, and stopped with GRT-0116. The CUGR router follows the corridor.
if {[catch {global_route -use_cugr} message]} {
    puts "trial: FAIL global routing stopped: $message"
    incr failures
} else {
    detailed_route -output_drc $work/drc.rpt -droute_end_iter 20 -verbose 0
    set violations 0
    if {[file exists $work/drc.rpt]} {
        set report [open $work/drc.rpt r]
        set violations [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "trial: $violations routing violations"
    if {$violations} {
        incr failures
    }
}

# Check that the site's nets stay inside the square and below M5
# The routed DEF gives each net's layers and points. A star repeats the coordinate before it, and the
# offsets of a patch (RECT) are left out.
write_def $work/ascoli_parent.def
set file [open $work/ascoli_parent.def r]
set text [read $file]
close $file
regexp {\nNETS (\d+) ;} $text -> net_count
set routed_count [regexp -all {\+ ROUTED } $text]
puts "trial: $routed_count of $net_count nets routed"
if {$routed_count != $net_count} {
    puts "trial: FAIL [expr {$net_count - $routed_count}] nets are not routed"
    incr failures
}
set nets_text [string range $text [string first "\nNETS " $text] end]

# Check that the site's nets keep to the square and the corridor
# Inside the block's outline a point may lie in the square on M1 to M4, in the corridor's foot on M5 and
# M6, or in the corridor on M7. Outside it the parent routes freely.
proc inside {x y box} {
    lassign $box left bottom right top
    return [expr {($x eq "*" || ($x >= $left && $x <= $right)) && ($y eq "*" || ($y >= $bottom && $y <= $top))}]
}
proc shifted {box offset} {
    return [lmap value $box { expr {$value + $offset} }]
}
set block_box [list $margin $margin [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
set allowed [dict create]
foreach layer $keepout_layers {
    dict set allowed $layer [shifted $square $margin]
}
foreach layer $corridor_foot_layers {
    dict set allowed $layer [shifted $corridor_foot $margin]
}
foreach layer $corridor_layers {
    dict set allowed $layer [shifted $corridor $margin]
}
foreach name {site_tie site_a site_b site_out} {
    if {![regexp "\n\\s*- $name \[^;\]*;" $nets_text statement] || [string first ROUTED $statement] < 0} {
        puts "trial: FAIL net $name is not routed"
        incr failures
        continue
    }
    regsub -all {RECT \( [^)]* \)} $statement {} statement
    set layers {}
    set stray 0
    set wiring [string range $statement [expr {[string first ROUTED $statement] + 6}] end]
    foreach segment [split [string map {" NEW " "\x01"} $wiring] "\x01"] {
        set layer [lindex $segment 0]
        lappend layers $layer
        foreach {match x y} [regexp -all -inline {\( (-?[0-9*]+) (-?[0-9*]+)(?: -?[0-9]+)? \)} $segment] {
            if {![inside $x $y $block_box]} {
                continue
            }
            if {![dict exists $allowed $layer] || ![inside $x $y [dict get $allowed $layer]]} {
                incr stray
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$stray} {
        puts "trial: FAIL net $name has $stray points inside the block outside its openings"
        incr failures
    }
    puts "trial: net $name routed on $layers, inside the block only in the square and the corridor"
}

if {$failures} {
    puts "trial: FAIL $failures problems in the floorplan and routing"
    exit 1
}
puts "trial: floorplan and routing PASS"
