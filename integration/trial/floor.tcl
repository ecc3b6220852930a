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

# Check the abstract's obstructions against the square
# Below M5 the rectangles must leave the square open and cover the rest of the block exactly. Above it every
# layer stays covered over the whole block.
set rectangles {}
foreach obstruction [$master getObstructions] {
    dict lappend rectangles [[$obstruction getTechLayer] getName] \
        [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set square_area [expr {double($square_right - $square_left) * ($square_top - $square_bottom)}]
set block_area [expr {double($block_width) * $block_height}]
foreach layer $keepout_layers {
    set area 0.0
    set boxes [expr {[dict exists $rectangles $layer] ? [dict get $rectangles $layer] : {}}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        if {$x0 < $square_right && $x1 > $square_left && $y0 < $square_top && $y1 > $square_bottom} {
            puts "trial: FAIL $layer obstruction $box overlaps the keep-out"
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
    if {abs($area + $square_area - $block_area) > 1.0} {
        puts [format "trial: FAIL %s obstructions cover %.1f um2, the block less the keep-out is %.1f um2" $layer \
            [expr {$area / $dbu / $dbu}] [expr {($block_area - $square_area) / $dbu / $dbu}]]
        incr failures
    }
    puts "trial: $layer has [llength $boxes] obstructions around the keep-out"
}
foreach layer $covered_layers {
    set whole 0
    if {[dict exists $rectangles $layer]} {
        foreach box [dict get $rectangles $layer] {
            if {$box eq [list 0 0 $block_width $block_height]} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        puts "trial: FAIL $layer is not obstructed over the whole block"
        incr failures
    }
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
place_pins -hor_layers M4 -ver_layers M5

# Route every net
set_routing_layers -signal M2-M7
if {[catch {global_route} message]} {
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
set site_left [expr {$margin + $square_left}]
set site_bottom [expr {$margin + $square_bottom}]
set site_right [expr {$margin + $square_right}]
set site_top [expr {$margin + $square_top}]
foreach name {site_tie site_a site_b} {
    if {![regexp "\n\\s*- $name \[^;\]*;" $text statement] || [string first ROUTED $statement] < 0} {
        puts "trial: FAIL net $name is not routed"
        incr failures
        continue
    }
    set layers [lsort -unique [lmap {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement] { set layer }]]
    foreach layer $layers {
        if {$layer ni $keepout_layers} {
            puts "trial: FAIL net $name runs on $layer"
            incr failures
        }
    }
    set outside 0
    regsub -all {RECT \( [^)]* \)} $statement {} points
    foreach {match x y} [regexp -all -inline {\( (-?[0-9*]+) (-?[0-9*]+)(?: -?[0-9]+)? \)} $points] {
        if {($x ne "*" && ($x < $site_left || $x > $site_right)) || ($y ne "*" && ($y < $site_bottom || $y > $site_top))} {
            incr outside
        }
    }
    if {$outside} {
        puts "trial: FAIL net $name has $outside points outside the keep-out"
        incr failures
    }
    puts "trial: net $name routed on $layers inside the keep-out"
}

if {$failures} {
    puts "trial: FAIL $failures problems in the floorplan and routing"
    exit 1
}
puts "trial: floorplan and routing PASS"
