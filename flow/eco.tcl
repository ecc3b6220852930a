# Post-route ECO stage

set started [clock seconds]
set eco_dir $::env(ECO_DIR)
set report [open $eco_dir/eco.txt w]

proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
    flush $report
}

proc write_list {name items} {
    global eco_dir
    set file [open $eco_dir/$name w]
    if {[llength $items] > 0} {
        puts $file [join [lsort $items] \n]
    }
    close $file
}

# Read the routed database
# Cell libraries that the database lacks, such as the SLVT cells of a layout built all LVT, are added
# to it so that the swaps below can use them.
read_db $::env(ECO_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
    if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}
note "start $::env(ECO_START_ODB), clock grade $::env(CLOCK_GRADE)"

# Read both corners
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# Route again the nets of the route's violations
# The extractor refuses a layout with a short, so nets that the router left in a violation lose their wires
# and are routed again before anything is timed.
set drc_nets {}
set route_violations 0
if {[info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne ""} {
    set file [open $::env(ECO_ROUTE_DRC) r]
    set text [read $file]
    close $file
    set route_violations [regexp -all -line {^\s*violation type:} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$::env(ECO_ROUTE_DRC) names net $name, which the database lacks"
        }
        if {![$net isSpecial] && $net ni $drc_nets} {
            lappend drc_nets $net
        }
    }

    # Add the nets of the cells around each violation
    # A net that the router could not mend in place is often hemmed in by its neighbours' pins, so every
    # signal net with a pin within 1 um of a violation is routed again with it.
    set dbu [$block getDbUnitsPerMicron]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set area [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
            [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]
                || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $net ni $drc_nets} {
                    lappend drc_nets $net
                }
            }
        }
    }
    note "route violations: $route_violations, routed again with [llength $drc_nets] signal nets around them"
}
if {$route_violations > 0} {
    if {[llength $drc_nets] == 0} {
        error "$::env(ECO_ROUTE_DRC) lists $route_violations violations but no signal net"
    }
    source $::env(PLATFORM_DIR)/fastroute.tcl
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -start_incremental
    foreach net $drc_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    set file [open $eco_dir/route_drc.rpt r]
    set text [read $file]
    close $file
    set left [regexp -all -line {^\s*violation type:} $text]
    if {$left == 0 && [string trim $text] ne ""} {
        error "$eco_dir/route_drc.rpt lists no violation in a known form"
    }
    note "routed again: [join [lsort [lmap net $drc_nets {$net getName}]] {, }]; $left violations left"
    if {$left > 0} {
        error "the route's violations are not cleared"
    }
}

# Read the start parasitics
# The route stage writes none, so they are extracted here unless a SPEF comes with the database.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(ECO_START_SPEF)] && $::env(ECO_START_SPEF) ne ""} {
    set start_spef $::env(ECO_START_SPEF)
} else {
    set start_spef $eco_dir/start.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $start_spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
note "start parasitics $start_spef"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]

# Timing summary
# Setup is read at the slow corner and hold at the fast one, each as one worst slack, the sum of the
# negative slacks and the count of failing endpoints, in ps.
proc failing_ends {delay corner margin} {
    find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack
}

proc worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    return [get_property $path slack]
}

proc timing_summary {} {
    set summary {}
    foreach {name delay corner} {setup max slow hold min fast} {
        set total 0.0
        set count 0
        foreach path [failing_ends $delay $corner 0] {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
        dict set summary $name [list [worst_slack $delay $corner] $total $count]
    }
    return $summary
}

proc note_summary {label summary} {
    foreach {name corner} {setup SS hold FF} {
        lassign [dict get $summary $name] worst total count
        note [format "%s: %s at %s worst %.1f ps, total %.1f ps, %d failing endpoints" \
            $label $name $corner $worst $total $count]
    }
}

set before [timing_summary]
note_summary before $before

# Cell counts
# The SLVT share counts core cells alone, without macros, taps, tie cells and fillers. ASAP7 names a
# cell's threshold voltage at the end of its name, _L for LVT and _SL for SLVT.
proc count_cells {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

set slvt_limit 0.28
lassign [count_cells] cells slvt
note [format "SLVT before: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Pass a database that meets timing through
set edits ""
if {[info exists ::env(ECO_EDITS)]} {
    set edits $::env(ECO_EDITS)
}
set setup_misses [lindex [dict get $before setup] 2]
set hold_misses [lindex [dict get $before hold] 2]
set hold_misses_slow [llength [failing_ends min slow 0]]
if {$edits eq "" && $setup_misses == 0 && $hold_misses == 0 && $hold_misses_slow == 0 } {
    if {$route_violations > 0} {
        write_db $::env(ECO_OUTPUT_ODB)
    } else {
        file copy -force $::env(ECO_START_ODB) $::env(ECO_OUTPUT_ODB)
    }
    foreach list {added_cells.txt swapped_cells.txt sized_cells.txt moved_cells.txt rerouted_nets.txt} {
        write_list $list {}
    }
    note [expr {$route_violations > 0 ? "nothing else to fix" : "nothing to fix: the start database passes through unchanged"}]
    note "run time [expr {[clock seconds] - $started}] s"
    close $report
    exit
}

# Record the start cells and wires
# Fillers are left out, since they are removed and placed again around every legalization. A wire is
# known by its length and its count of entries, which tells afterwards which nets were routed again.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict set start_cells $inst [list [[$inst getMaster] getName] $x $y]
    }
}

proc wire_prints {} {
    global block
    set prints [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set prints [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $prints
}
set start_wires [wire_prints]

# Swap the threshold voltage on failing paths
# Every LVT data cell on a path under the setup margin takes its SLVT twin, worst paths first, in rounds
# until no path has an LVT data cell left. Flops, clock gates and the tree stay LVT, so that the clock
# latency does not move.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slvt_room [expr {int($slvt_limit * $cells) - $slvt}]

proc slvt_twin {inst} {
    global db
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_L $name] || [$master isSequential] || [$master getType] ne "CORE"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin "[string range $name 0 end-2]_SL"
    if {[$db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

proc swap_failing_paths {} {
    global block setup_margin slvt_room
    for {set round 1} {$round <= 8} {incr round} {
        set paths [failing_ends max slow $setup_margin]
        set candidates [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && ![dict exists $candidates $inst]} {
                    set twin [slvt_twin $inst]
                    if {$twin ne ""} {
                        dict set candidates $inst $twin
                    }
                }
            }
        }
        if {[dict size $candidates] == 0} {
            return
        }
        set count 0
        dict for {inst twin} $candidates {
            if {$count >= $slvt_room} {
                break
            }
            replace_cell [$inst getName] $twin
            incr count
        }
        set slvt_room [expr {$slvt_room - $count}]
        note [format "swap round %d: %d endpoints under %s ps, %d cells to SLVT, worst setup now %.1f ps" \
            $round [llength $paths] $setup_margin $count [worst_slack max slow]]
        if {$slvt_room <= 0} {
            note "SLVT share limit reached"
            return
        }
    }
}

# Swap ahead of the routing session
# The twins share the footprint and pins, so their wires stay. Inside the session the router would treat
# each swapped cell's nets as changed and route them again.
swap_failing_paths

# Open an incremental routing session
# Nets whose pins change get new global routes when it closes.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Apply the functional edits
# The file may add cells and nets and rewire pins by query. New cells that it leaves unplaced start at the
# centre of the pins that they connect to. Paths through the edits get their swaps here.
if {$edits ne ""} {
    note "edits $edits"
    source $edits
    swap_failing_paths
}

# Size cells where the swap was not enough
set paths [failing_ends max slow $setup_margin]
if {[llength $paths] > 0} {
    note "sizing: [llength $paths] endpoints still under $setup_margin ps"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup
}

# Delay the endpoints that miss hold
# Each endpoint under the hold margin at either corner gets one delay buffer in front of its pin per round.
# A buffer that takes the endpoint's setup below the margin is taken out again.
set hold_buffer $::env(ECO_HOLD_BUFFER)
set held_back {}
for {set round 1} {$round <= 4} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[get_property $pin is_port] || $name in $held_back} {
            continue
        }
        set load [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
        set setup_before [get_property $pin slack_max]
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
        set setup_after [get_property $pin slack_max]
        if {$setup_after < min($setup_margin, $setup_before)} {
            set inst [$block findInst [get_full_name $buffer]]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            $load disconnect
            $load connect $input
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            lappend held_back $name
            continue
        }
        incr inserted
    }
    if {$inserted == 0} {
        break
    }
    note [format "hold round %d: %d buffers, worst hold now %.1f ps at FF, %.1f ps at SS" \
        $round $inserted [worst_slack min fast] [worst_slack min slow]]
}
if {[llength $held_back] > 0} {
    note "hold left to [llength $held_back] endpoints whose setup has no room: [join $held_back {, }]"
}

# Sort the cells by change
# A cell on the twin of its start master keeps its wires. New cells, sized cells and moved cells need
# their nets routed again.
proc changes {} {
    global block start_cells
    set changed [dict create added {} swapped {} sized {} moved {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![dict exists $start_cells $inst]} {
            dict lappend changed added $inst
            continue
        }
        lassign [dict get $start_cells $inst] start_master x y
        if {$name ne $start_master} {
            if {[regsub {_S?L$} $name {}] eq [regsub {_S?L$} $start_master {}]} {
                dict lappend changed swapped $inst
            } else {
                dict lappend changed sized $inst
            }
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict lappend changed moved $inst
        }
    }
    return $changed
}

set changed [changes]
set placing [dict create]
foreach inst [concat [dict get $changed added] [dict get $changed sized]] {
    dict set placing $inst 1
}

# Place the new and sized cells with every other cell held
if {[dict size $placing] > 0} {
    foreach inst [dict get $changed added] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                        lassign [$other getAvgXY] found pin_x pin_y
                        set x [expr {$x + $pin_x}]
                        set y [expr {$y + $pin_y}]
                        incr count
                    }
                }
            }
            if {$count == 0} {
                error "no placed pin to start [$inst getName] from"
            }
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }

    # Fill the gaps beside SLVT cells with SLVT fillers, or the implant layers break off there
    set fillers {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict set fillers $name 1
            if {[string match *_L $name] && [$db findMaster [string range $name 0 end-2]_SL] ne "NULL"} {
                dict set fillers [string range $name 0 end-2]_SL 1
            }
        }
    }
    remove_fillers

    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $placing $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    filler_placement [dict keys $fillers]
    check_placement
    set changed [changes]
    note "[dict size $placing] cells placed with [llength $held] start cells held"
}

# Connect the supply pins
# The database keeps no connection rules, so they are given again as the grid script gives them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are on no net"
}

# Clear the wires of the changed nets
set changed_nets [dict create]
foreach inst [concat [dict get $changed added] [dict get $changed sized] [dict get $changed moved]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets $net 1
        }
    }
}
foreach net [dict keys $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Route the changed nets
# Any net that lost its wires in the session is routed too.
proc unrouted_nets {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set drc_count 0
if {[unrouted_nets] > 0} {
    detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter 64 -verbose 1
    set file [open $eco_dir/drc.rpt r]
    set text [read $file]
    close $file
    set drc_count [regexp -all -line {^\s*violation type:} $text]
    if {$drc_count == 0 && [string trim $text] ne ""} {
        error "$eco_dir/drc.rpt lists no violation in a known form"
    }
} else {
    note "no net needs routing"
}
set unrouted [unrouted_nets]

# Time the result on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/ascoli_rnnt.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/ascoli_rnnt.spef
}
set after [timing_summary]

# Report
note "--"
note_summary before $before
note_summary after $after
lassign [count_cells] cells slvt
note [format "SLVT after: %d of %d cells (%.1f%%, limit %.0f%%)" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
foreach kind {added swapped sized moved} {
    set names [lmap inst [dict get $changed $kind] {$inst getName}]
    write_list ${kind}_cells.txt $names
    note "[llength $names] cells $kind"
}
set rewired {}
dict for {name print} [wire_prints] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $print} {
        lappend rewired $name
    }
}
write_list rerouted_nets.txt $rewired
note "[dict size $changed_nets] nets changed, [llength $rewired] nets with new wires, $drc_count routing violations,\
    $unrouted nets without wires, $open_supplies supply pins open"
foreach kind {setup hold} {
    lassign [dict get $after $kind] worst total count
    if {$count > 0} {
        note "$count $kind misses remain"
    }
}
if {$drc_count > 0 || $unrouted > 0} {
    error "the changed layout is not routed clean"
}

write_db $::env(ECO_OUTPUT_ODB)
note "run time [expr {[clock seconds] - $started}] s"
close $report
