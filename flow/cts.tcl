# SRAM clocks and repair after the clock tree

set block [ord::get_db_block]

# The one signal input of a buffer or inverter, or none
proc through_pin {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Walk the ungated core tree
# From the clk port through buffers and inverters only, so that the clock gates and every net behind them
# are left out. Each net is kept with its polarity and its driver's output pin.
set clock_nets {}
set pending [list [list [[$block findBTerm clk] getNet] 0 ""]]
while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net inverted driver
    lappend clock_nets $entry
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[through_pin $inst] eq "" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_pin $inst]
        set next [$output getNet]
        if {$next eq "NULL"} {
            continue
        }
        set flips [string match INV* [[$inst getMaster] getName]]
        lappend pending [list $next [expr {$inverted ^ $flips}] $output]
    }
}

# Read the constraints with the tree in place
# Scan enable is released from case analysis for the repairs, so that the scan paths from each QN to the
# next SI get their hold repair in this session as well. The shift mode has no session of its own.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Find the register clock latency
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
utl::info FLW 953 [format "clk register latency %.1f ps over %d pins" $register_latency [llength $latencies]]

# Pick the clock buffer for the SRAMs
# They take the cell that drives most of the tree's leaves.
set leaf_masters {}
foreach entry $clock_nets {
    set driver [lindex $entry 2]
    if {$driver ne "" && [string match *leaf* [[lindex $entry 0] getName]]} {
        dict incr leaf_masters [[[$driver getInst] getMaster] getName]
    }
}
set buffer_master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]]

# Hang each SRAM on the register tree
# Each macro gets a clock buffer of its own beside its clock pin, fed from the nearest tree net of true
# polarity at which the macro then switches 20 to 60 ps before the registers. The macros thus sample
# early, which meets most of their 50 ps of hold on addr_in, wd_in, ce_in and we_in without delay cells,
# and the read data gains the same time. The inputs come straight from registers, so their setup has room
# for it.
set early_min 20.0
set early_max 60.0
set tries 30
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach name $::sram_clock_pins {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]

    # Place the buffer just outside the macro edge that holds the pin
    set step [expr {$dbu}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $step}]
    } else {
        set x [expr {[$box xMin] - $step - [$buffer_master getWidth]}]
    }
    set y [expr {min($pin_y, [$box yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr index

    # Rank the tree nets by distance
    set ranked {}
    foreach entry $clock_nets {
        lassign $entry tree_net inverted driver
        if {$inverted || $driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $tree_net]
    }
    set ranked [lsort -integer -index 0 $ranked]

    # Try the nearest until one gives the wanted lead
    set best ""
    set best_miss 1e9
    foreach candidate [lrange $ranked 0 [expr {$tries - 1}]] {
        lassign $candidate distance tree_net
        [$buffer findITerm A] connect $tree_net
        estimate_parasitics -placement
        set early [expr {$register_latency - [get_property [get_pins "$name/clk"] arrival_max_rise]}]
        set miss [expr {max($early_min - $early, $early - $early_max, 0.0)}]
        if {$miss < $best_miss} {
            set best [list $tree_net $early $distance]
            set best_miss $miss
        }
        [$buffer findITerm A] disconnect
        if {$miss == 0.0} {
            break
        }
    }
    lassign $best tree_net early distance
    [$buffer findITerm A] connect $tree_net
    utl::info FLW 955 [format "%s/clk from %s, %.1f um away, %.1f ps before the registers" \
        $name [$tree_net getName] [expr {$distance / double($dbu)}] $early]
    if {$best_miss > 0.0} {
        utl::warn FLW 954 [format "%s/clk misses the wanted lead by %.1f ps" $name $best_miss]
    }
}
estimate_parasitics -placement

# Count hold misses by kind of endpoint
set kinds [dict create macro 0 scan 0 data 0]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match *sram.macro/* $endpoint]} {
        dict incr kinds macro
    } elseif {[string match */SI $endpoint]} {
        dict incr kinds scan
    } else {
        dict incr kinds data
    }
}
utl::info FLW 957 "hold misses before repair: $kinds"
report_clock_skew -hold

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
