# Floorplan and scan check

set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}]
}

proc microns {rect} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($dbu)}}]
}

# Read the placed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
puts "checking $::env(DEF)"
set db [ord::get_db]
set block [ord::get_db_block]
set die [microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# Read the frozen outline from the settings
proc setting {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line $pattern $text -> value]} {
        return $value
    }
    return none
}
set frozen_die [setting $::env(CONFIG) {^export DIE_AREA\s*=\s*(.+?)\s*$}]
set frozen_core [setting $::env(CONFIG) {^export CORE_AREA\s*=\s*(.+?)\s*$}]
if {[llength $frozen_die] != 4 || [llength $frozen_core] != 4} {
    puts "FAIL outline: DIE_AREA or CORE_AREA missing from $::env(CONFIG)"
    exit 1
}
lassign $frozen_core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Hold the die to the frozen outline
set die_matches 1
foreach value $die frozen $frozen_die {
    if {abs($value - $frozen) > 0.001} {
        set die_matches 0
    }
}
result outline_die $die_matches [format "die %.3f %.3f %.3f %.3f um (%.1f um2), frozen %s" {*}$die \
    [expr {($die_right - $die_left) * ($die_top - $die_bottom)}] $frozen_die]
set rows_outside 0
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] row_left row_bottom row_right row_top
    if {$row_left < $core_left - 0.001 || $row_bottom < $core_bottom - 0.001
        || $row_right > $core_right + 0.001 || $row_top > $core_top + 0.001} {
        incr rows_outside
    }
}
result outline_core [expr {$rows_outside == 0 && [llength [$block getRows]] > 0}] \
    "[llength [$block getRows]] rows, $rows_outside outside the frozen core $frozen_core"

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Utilization at the floorplan
# Synthesized cells and macros over the frozen core, before scan flops, taps and repair.
set netlist [open $::env(NETLIST)]
set synthesized_area 0.0
set unknown {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            lappend unknown $cell
            continue
        }
        set synthesized_area [expr {$synthesized_area + [master_area $master]}]
    }
}
close $netlist
set floorplan_utilization [expr {100.0 * $synthesized_area / $core_area}]

# Hold the starting utilization at most to the frozen outline's
# The outline was fixed at 54% for the netlist at RTL freeze and stays, so a later netlist may start lower
# but never above 54% + 1.
result floorplan_utilization [expr {$floorplan_utilization <= 55.0 && $unknown eq {}}] \
    [format "%.2f%% (%.0f um2 over a core of %.0f um2), at most 55 (54 +-1 at RTL freeze)" \
    $floorplan_utilization $synthesized_area $core_area]

# Utilization as placed
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
result placed_utilization 1 [format "%.2f%% with scan flops, taps and repair buffers (reported only)" \
    [expr {100.0 * $placed_area / $core_area}]]

# Aspect ratio
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
result aspect_ratio [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f, target 1.6" $aspect]

# Keep-out at 40% of the width and 55% of the height
set size 25.0
set keepout_left [expr {0.40 * $die_right - $size / 2}]
set keepout_bottom [expr {0.55 * $die_top - $size / 2}]
set keepout [list $keepout_left $keepout_bottom [expr {$keepout_left + $size}] [expr {$keepout_bottom + $size}]]
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [microns [$blockage getBBox]] $keepout]} {
        set blocked 1
    }
}
result keepout_placement_blockage $blocked [format "%.2f %.2f %.2f %.2f um" {*}$keepout]
foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [microns $box] $keepout]} {
            set covered 1
        }
    }
    result keepout_routing_blockage_$layer $covered "blockage over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [microns [$inst getBBox]] $keepout]} {
        lappend intruders [$inst getName]
    }
}
result keepout_cells [expr {$intruders eq {}}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [microns [$row getBBox]] $keepout]} {
        incr rows_inside
    }
}
result keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows inside"
set shapes_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set layers [list [[[$wire getBlockVia] getTopLayer] getName] [[[$wire getBlockVia] getBottomLayer] getName]]
            } else {
                set layers [list [[$wire getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in {M1 M2 M3 M4} && [overlaps [microns $wire] $keepout]} {
                    incr shapes_inside
                }
            }
        }
    }
}
result keepout_supply_shapes [expr {$shapes_inside == 0}] "$shapes_inside supply shapes below M5 inside"

# Monitor corridor, 5 um wide, ending 1 um inside the keep-out's east edge
set corridor_right [expr {[lindex $keepout 2] - 1.0}]
set corridor_left [expr {$corridor_right - 5.0}]
set corridor [list $corridor_left [lindex $keepout 1] $corridor_right $die_top]
set corridor_foot [list $corridor_left [lindex $keepout 1] $corridor_right [lindex $keepout 3]]
foreach {layer area} [list M7 $corridor M5 $corridor_foot M6 $corridor_foot] {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [microns $box] $area]} {
            set covered 1
        }
    }
    result corridor_routing_blockage_$layer $covered [format "blockage over %.2f %.2f %.2f %.2f um" {*}$area]
}
set corridor_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set layers [list [[[$wire getBlockVia] getTopLayer] getName] [[[$wire getBlockVia] getBottomLayer] getName]]
            } else {
                set layers [list [[$wire getTechLayer] getName]]
            }
            foreach layer $layers {
                if {($layer eq "M7" && [overlaps [microns $wire] $corridor])
                    || ($layer in {M5 M6} && [overlaps [microns $wire] $corridor_foot])} {
                    incr corridor_shapes
                }
            }
        }
    }
}
result corridor_supply_shapes [expr {$corridor_shapes == 0}] "$corridor_shapes supply shapes in the corridor"

# Macros
set weights {}
set frames {}
set bad_orientation {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    switch $master {
        fakeram7_256x256 { lappend weights $inst }
        fakeram7_64x256 { lappend frames $inst }
    }
}
result macro_orientation [expr {$bad_orientation eq {}}] "not R0 or MY: [join $bad_orientation {, }]"
set wall_east 0
set xs {}
set ys {}
set west_of_keepout {}
foreach inst $weights {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set wall_east [expr {max($wall_east, $x1)}]
    if {$x0 < [lindex $keepout 2]} {
        lappend west_of_keepout [$inst getName]
    }
    lappend xs [format %.2f $x0]
    lappend ys [format %.2f $y0]
}
set columns [llength [lsort -unique $xs]]
set rows [llength [lsort -unique $ys]]
result weight_wall [expr {[llength $weights] == 8 && abs($wall_east - $core_right) < 0.5 && $columns == 4 && $rows == 2
    && $west_of_keepout eq {}}] "[llength $weights] macros in $rows rows of $columns, east edge [format %.2f $wall_east] um, core edge [format %.2f $core_right] um"
set narrow {}
foreach inst $weights {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set gap 1e9
    foreach other $weights {
        lassign [microns [$other getBBox]] a0 b0 a1 b1
        if {[$other getOrient] eq "R0" && abs($b0 - $y0) < 0.01 && $a0 > $x1} {
            set gap [expr {min($gap, $a0 - $x1)}]
        }
    }
    if {$gap < 14.0 || $gap > 1e8} {
        lappend narrow "[$inst getName] [format %.2f $gap]"
    }
}
result macro_channels [expr {$narrow eq {}}] "each MY macro faces an R0 macro across 14 um or more [join $narrow {, }]"
set frame_ok 0
if {[llength $frames] == 1} {
    set frame [lindex $frames 0]
    lassign [microns [$frame getBBox]] x0
    set frame_ok [expr {[$frame getOrient] eq "MY" && $x0 - $core_left < 10.0}]
}
result frame_buffer $frame_ok "near the west edge with its pins facing east"

# Pin sides
set expected {enc_* west sym_* north ahb_* north hclk north hresetn north clk south rst_n south scan_* south test_mode south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side unknown
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [microns $box] x0 y0 x1 y1
            set actual inside
            if {$x0 <= $die_left + 0.01} {
                set actual west
            } elseif {$x1 >= $die_right - 0.01} {
                set actual east
            } elseif {$y0 <= $die_bottom + 0.01} {
                set actual south
            } elseif {$y1 >= $die_top - 0.01} {
                set actual north
            }
            if {$actual ne $side} {
                lappend misplaced "$name $actual"
            }
        }
    }
    incr counted
}
result pin_sides [expr {$misplaced eq {} && $counted > 0}] "$counted ports; misplaced: [lrange $misplaced 0 9]"

# Scan flops and chains
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    return [clock_port [$input getNet]]
                }
            }
        }
    }
    return none
}

proc passes_through {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# The scan input that this net reaches, through buffers and inverters only
proc next_in_chain {net port} {
    set visited {}
    set nets [list $net]
    while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return port
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[passes_through [$inst getMaster]] && $inst ni $visited} {
                lappend visited $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return none
}

# Count the scan flops, spares apart
# The spare flops have their clock, scan enable and scan input tied low. They are scan cells that belong on
# no chain.
set plain_flops {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        }
    }
}
set chain_flops [expr {$scan_flops - $spare_flops}]

# Spare flops that a metal-only change uses belong on a chain
# USED_SPARES names the change's list of used spares, one name a line.
set used_flops {}
if {[info exists ::env(USED_SPARES)]} {
    set source [open $::env(USED_SPARES) r]
    foreach line [split [read $source] \n] {
        set name [string trim $line]
        if {$name eq {} || [string match #* $name]} { continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "check_floorplan: used spare $name is not in the layout"
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend used_flops $name
        }
    }
    close $source
    set used_flops [lsort $used_flops]
    set chain_flops [expr {$chain_flops + [llength $used_flops]}]
    puts "check_floorplan: [llength $used_flops] used spare flops from $::env(USED_SPARES) belong on the chains"
}
result scan_flops [expr {$plain_flops eq {} && $chain_flops > 0}] \
    "$scan_flops scan flops ($spare_flops spares), [llength $plain_flops] without scan [lrange $plain_flops 0 4]"

set on_chain 0
set lengths {}
set spares_on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out "scan_out\[$chain\]"
    set length 0
    set clocks {}
    set last ""
    set next [next_in_chain [$port_in getNet] $port_out]
    while {$next ni {port none}} {
        incr length
        set last [$next getName]
        if {[string match spare_* $last]} {
            lappend spares_on_chain $last
        }
        lappend clocks [clock_port [[$next findITerm CLK] getNet]]
        set next [next_in_chain [[$next findITerm QN] getNet] $port_out]
        if {$length > $scan_flops} {
            set next none
        }
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain < 7 ? "clk" : "hclk"}]
    set ends_on_first_stage [string match *meta_q* $last]
    result chain_$chain [expr {$next eq "port" && $clocks eq $wanted && !$ends_on_first_stage}] \
        "$length flops on [join $clocks {, }], ends on $last"
    incr on_chain $length
    if {$chain < 7} {
        lappend lengths $length
    }
}
set spares_on_chain [lsort $spares_on_chain]
result chains_cover_flops [expr {$on_chain == $chain_flops && $spares_on_chain eq $used_flops}] \
    "$on_chain of $chain_flops scan flops on the chains, [expr {$spare_flops - [llength $used_flops]}] spare scan flops outside the chains,\
    [llength $spares_on_chain] spares on a chain[expr {[llength $spares_on_chain] ? " ([join [lrange $spares_on_chain 0 4] {, }])" : ""}],\
    [llength $used_flops] used by a metal-only change"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result chains_balanced [expr {$longest - $shortest <= max(2, 0.01 * $longest)}] "core chains from $shortest to $longest flops"

# Routing layers
set top_layer [setting $::env(LIMITS) {^top_layer\s*=\s*"(\S+)"}]
set top_supply_layer [setting $::env(LIMITS) {^top_supply_layer\s*=\s*"(\S+)"}]
set max_layer [setting $::env(CONFIG) {^export MAX_ROUTING_LAYER\s*=\s*(\S+)}]
result signal_layers [expr {$max_layer eq $top_layer}] "flow routes signals up to $max_layer, limit $top_layer"
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set levels [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    dict set levels [$layer getId] [$layer getRoutingLevel]
}

# Walk each wire's path, short and junction records, which give the layer of the segments after them by its id
# The database gives a wire's encoding, not its shapes, so a routed layout is read this way.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set entries [$wire length]
        for {set index 0} {$index < $entries} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) in {0 1 2}} {
                if {[dict get $levels [$wire getData $index]] > $top_level} {
                    incr high_wires
                }
            }
        }
    }
}
result signal_wires [expr {$high_wires == 0}] "$high_wires signal shapes above $top_layer"
set pin_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
result supply_pins [expr {$pin_layers eq $top_supply_layer}] "VDD and VSS pins on [join $pin_layers {, }]"
set strap_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && min([$wire getDX], [$wire getDY]) >= 1000} {
                lappend strap_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
result supply_straps [expr {$strap_layers eq {M8 M9}}] "straps 1 um or wider on [join $strap_layers {, }]"

# Count the SLVT share
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match {*_SL} [$master getName]]} {
        incr slvt_cells
    }
}
# The specification's limit is 28%. SLVT_LIMIT_PCT can only tighten it, to show the check failing.
set slvt_limit 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} {
    set slvt_limit [expr {min($slvt_limit, double($::env(SLVT_LIMIT_PCT)))}]
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
result slvt_share [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
    [format "%.1f%% of %d cells SLVT (%d), limit %g%%" $slvt_share $cells $slvt_cells $slvt_limit]

# Registers, clock gates and the clock tree stay LVT
# Their threshold sets the tree's latency, which must not move with the data cells' swaps to SLVT.
set off_lvt {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    set role ""
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
        set role register
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set role "clock driver"
                incr clock_cells
            }
        }
    }
    if {$role ne "" && ![string match {*_L} $name]} {
        lappend off_lvt "[$inst getName] ($name, $role)"
    }
}
result registers_lvt [expr {[llength $off_lvt] == 0}] \
    "[llength $off_lvt] registers, clock gates or clock drivers not LVT ($clock_cells clock drivers read)[expr {[llength $off_lvt] ? ": [join [lrange $off_lvt 0 4] {, }]" : ""}]"

# Count the kept register copies
set stall_copies 0
set operand_copies 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach region {lane gather operand cell control} {
        if {[string match "u_stall_gen.stall_${region}_q*" $name]} {
            incr stall_copies
        }
    }
    if {[string match {u_operand_unit.op_group?_q*} $name]} {
        incr operand_copies
    }
}
result stall_copies [expr {$stall_copies == 8}] "$stall_copies region copies of the stall register, 8 wanted"
result operand_copies [expr {$operand_copies == 32}] "$operand_copies operand copy bits, 32 wanted"

# Spare cells
# Taps, fillers, decaps and tie cells have LEF classes of their own, so the placed standard cells are the
# instances of class CORE. A group's position is the mean of its cells' centres, tie cells left out.
set dbu [$block getDbUnitsPerMicron]
set placed_cells 0
set spare_cells 0
set spare_masters [dict create]
set group_sums [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr placed_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        incr spare_cells
        dict incr spare_masters [$master getName]
        if {![dict exists $group_sums $group]} {
            dict set group_sums $group {0 0.0 0.0}
        }
        lassign [dict get $group_sums $group] count sum_x sum_y
        dict set group_sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
        lappend logic_cells [list [$inst getName] $x $y]
    }
}
set groups [dict create]
dict for {group sums} $group_sums {
    lassign $sums count sum_x sum_y
    dict set groups $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "spare cells by master:"
foreach {name count} [lsort -stride 2 -index 0 [dict get $spare_masters]] {
    puts [format "  %-24s %5d" $name $count]
}
# Judge the spare share on the routed layout
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
# Before the tree and the repairs the block holds some 6,500 standard cells fewer, so the share is only
# reported on a placed layout and judged once the cells are all in.
set spare_share [expr {100.0 * $spare_cells / max($placed_cells, 1)}]
set share_text [format "%d spare cells in %d groups, %.2f%% of %d placed standard cells, at most 2%%" \
    $spare_cells [dict size $groups] $spare_share $placed_cells]
if {$routed} {
    result spare_share [expr {$spare_cells > 0 && $spare_share <= 2.0}] $share_text
} else {
    result spare_cells [expr {$spare_cells > 0}] [format \
        "%d spare cells in %d groups, %.2f%% of %d standard cells before the tree and repairs; the 2%% limit is judged on the routed layout" \
        $spare_cells [dict size $groups] $spare_share $placed_cells]
}

# Find the group nearest to each cell
# The cells are taken by 10 um tile. A tile keeps only the groups no farther from it than the nearest
# group's farthest corner, since no other group can be nearest to a cell inside it.
set tile 10.0
set tiles [dict create]
foreach cell $logic_cells {
    lassign $cell name x y
    dict lappend tiles [expr {int(floor($x / $tile))}],[expr {int(floor($y / $tile))}] $cell
}
set worst_reach -1.0
set worst_cell none
set worst_group none
dict for {key members} $tiles {
    lassign [split $key ,] column row
    set x0 [expr {$column * $tile}]
    set y0 [expr {$row * $tile}]
    set x1 [expr {$x0 + $tile}]
    set y1 [expr {$y0 + $tile}]
    set bound 1e9
    dict for {group position} $groups {
        lassign $position group_x group_y
        set bound [expr {min($bound, max(abs($group_x - $x0), abs($group_x - $x1))
            + max(abs($group_y - $y0), abs($group_y - $y1)))}]
    }
    set candidates {}
    dict for {group position} $groups {
        lassign $position group_x group_y
        if {max($x0 - $group_x, $group_x - $x1, 0) + max($y0 - $group_y, $group_y - $y1, 0) <= $bound} {
            lappend candidates $group $group_x $group_y
        }
    }
    foreach cell $members {
        lassign $cell name x y
        set nearest 1e9
        set nearest_group none
        foreach {group group_x group_y} $candidates {
            set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $worst_reach} {
            set worst_reach $nearest
            set worst_cell [list $name $x $y]
            set worst_group $nearest_group
        }
    }
}
if {$worst_group eq "none"} {
    result spare_reach 0 "no spare group to measure [llength $logic_cells] cells against"
} else {
    lassign $worst_cell name x y
    lassign [dict get $groups $worst_group] group_x group_y
    result spare_reach [expr {$worst_reach <= 30.0}] \
        [format "worst %.2f um from %s (%.2f %.2f) to %s (%.2f %.2f) over %d cells, at most 30 um" \
        $worst_reach $name $x $y $worst_group $group_x $group_y [llength $logic_cells]]
}

# Find the nearest clock sink ring by ring
# The sinks are kept in square buckets. After ring n, no sink left unseen is nearer than n bucket widths.
proc nearest_sink {buckets size limit x y} {
    set column [expr {int(floor($x / $size))}]
    set row [expr {int(floor($y / $size))}]
    set best {}
    set best_distance 1e9
    for {set ring 0} {$ring <= $limit && $best_distance > ($ring - 1) * $size} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                if {![dict exists $buckets $i,$j]} {
                    continue
                }
                foreach sink [dict get $buckets $i,$j] {
                    set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $sink
                    }
                }
            }
        }
    }
    return [list $best_distance {*}[lrange $best 2 end]]
}

# Collect the clock pins of registers and clock gates
set bucket 10.0
set sinks [dict create]
set spare_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[string match spare_* [$inst getName]]} {
            lappend spare_clocks [list [$inst getName] $x $y]
        } elseif {$found && [$iterm getNet] ne "NULL"} {
            dict lappend sinks [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] \
                [list $x $y $pin [[$iterm getNet] getName]]
        }
    }
}

# Measure each spare flop's reach to a clock
if {$routed} {
    puts "spare flops to the nearest sink of a clock leaf net:"
} else {
    puts "spare flops to the nearest clock sink (placed layout, the clock nets are not buffered yet, so the net\
        at the sink's clock pin is named):"
}
set limit [expr {int(($die_right - $die_left + $die_top - $die_bottom) / $bucket) + 1}]
set reaches {}
set unreached {}
foreach flop [lsort -index 0 $spare_clocks] {
    lassign $flop name x y
    lassign [nearest_sink $sinks $bucket $limit $x $y] distance pin net
    if {$pin eq ""} {
        lappend unreached $name
        continue
    }
    puts [format "  %-16s %7.2f um  %s on %s" $name $distance $pin $net]
    lappend reaches [list $distance $name $pin $net]
}
if {$reaches eq {} || $unreached ne {} || [llength $spare_clocks] != $spare_flops} {
    result spare_clock_reach 0 "[llength $spare_clocks] spare flop clock pins for $spare_flops spare flops,\
        [llength $unreached] without a clock sink"
} else {
    set reaches [lsort -real -index 0 $reaches]
    set count [llength $reaches]
    set median [expr {([lindex $reaches [expr {($count - 1) / 2}] 0] + [lindex $reaches [expr {$count / 2}] 0]) / 2}]
    lassign [lindex $reaches end] worst name pin net
    result spare_clock_reach 1 [format "worst %.2f um (%s to %s on %s), median %.2f um over %d spare flops, reported only" \
        $worst $name $pin $net $median $count]
}

# Hold the tie nets to M1 to M4
# The tie nets are cut and rewired by metal-only changes on those layers. The layout is taken as routed only
# when ROUTED=1 says so. Only path and via records are read, since a shape above M4 either starts a path
# there or is reached through a via above V3.
if {$routed} {
    set top_tie_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
    set tie_nets 0
    set unrouted {}
    set high_shapes {}
    set tie_layers {}
    foreach net [$block getNets] {
        if {![string match spare_*_tie* [$net getName]]} {
            continue
        }
        incr tie_nets
        set shapes 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                    set layer [[$decoder getLayer] getName]
                    set level [[$decoder getLayer] getRoutingLevel]
                } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                    if {$opcode == $::odb::dbWireDecoder_VIA} {
                        set via [$decoder getVia]
                    } else {
                        set via [$decoder getTechVia]
                    }
                    set layer [[[$via getBottomLayer] getUpperLayer] getName]
                    set level [[$via getTopLayer] getRoutingLevel]
                } else {
                    continue
                }
                incr shapes
                lappend tie_layers $layer
                if {$level > $top_tie_level} {
                    lappend high_shapes "[$net getName] $layer"
                }
            }
        }
        if {$shapes == 0} {
            lappend unrouted [$net getName]
        }
    }
    set detail "$tie_nets tie nets, wired on [expr {$tie_layers eq {} ? "no layer" : [join [lsort -unique $tie_layers] { }]}],\
        [llength $high_shapes] shapes above M4 or V3, [llength $unrouted] nets without wiring"
    if {$high_shapes ne {} || $unrouted ne {}} {
        append detail " ([join [concat [lrange $high_shapes 0 4] [lrange $unrouted 0 4]] {, }])"
    }
    result spare_tie_layers [expr {$tie_nets > 0 && $unrouted eq {} && $high_shapes eq {}}] $detail
} else {
    puts "spare_tie_layers: not judged on a layout that is not routed (ROUTED=1 marks the routed one)"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
