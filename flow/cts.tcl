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
# are left out. Each net is kept with its polarity, its driver's output pin and whether it drives a clock
# gate.
set clock_nets {}
set pending [list [list [[$block findBTerm clk] getNet] 0 ""]]
while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net inverted driver
    set drives_gate 0
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gate 1
        }
    }
    lappend clock_nets [list $net $inverted $driver $drives_gate]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[through_pin $inst] eq ""} {
            continue
        }
        set output [output_pin $inst]
        set next [$output getNet]
        if {$next eq "NULL"} {
            continue
        }
        set flips [string match *INV* [[$inst getMaster] getName]]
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
# A fixed sample of 500 register clock pins stands for all of them while the SRAM clocks are laid, since the
# mean is taken again after every try.
set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
set stride [expr {max(1, [llength $register_pins] / 500)}]
set sample_pins {}
for {set position 0} {$position < [llength $register_pins]} {incr position $stride} {
    lappend sample_pins [lindex $register_pins $position]
}
proc register_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
utl::info FLW 953 [format "clk register latency %.1f ps over %d pins" \
    [register_latency $register_pins] [llength $register_pins]]

# Pick the clock buffer for the SRAMs
# They take the buffer that drives most of the nets between tree cells.
set trunk_masters {}
foreach entry $clock_nets {
    lassign $entry net inverted driver
    if {$driver eq ""} {
        continue
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master_name] && ![string match *leaf* [$net getName]]} {
        dict incr trunk_masters $master_name
    }
}
set buffer_master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $trunk_masters] 0]]

# Lay a chain of clock buffers from a tree net to a pin
# The first buffer stands on the tree net's driver, so that the tree net gains only a short stub. The others
# stand evenly along the way, at most 100 um apart, with the last one beside the pin, which keeps the edge
# at the macro sharp. Returns the chain's cells and nets.
proc lay_chain {tree_net driver pin target_x target_y master name} {
    set block [ord::get_db_block]
    lassign [[$driver getInst] getLocation] start_x start_y
    set distance [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
    set count [expr {max(1, int(ceil($distance / (100.0 * [$block getDbUnitsPerMicron]))))}]
    set cells {}
    set nets {}
    set input $tree_net
    for {set step 0} {$step <= $count} {incr step} {
        set cell [odb::dbInst_create $block $master "${name}_$step"]
        $cell setLocation [expr {round($start_x + ($target_x - $start_x) * $step / double($count))}] \
            [expr {round($start_y + ($target_y - $start_y) * $step / double($count))}]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_net_$step"]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        lappend cells $cell
        lappend nets $output
        set input $output
    }
    $pin connect $input
    return [list $cells $nets]
}

proc remove_chain {pin chain} {
    $pin disconnect
    lassign $chain cells nets
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# Hang each SRAM on the register tree
# Each macro clock pin gets a chain of buffers of its own from a tree net of true polarity. Nets that drive
# a clock gate are left out, so that no gated region is slowed. Of the nets, the one at which the macro
# switches closest to 40 ps before the registers is kept. The macros thus sample early, which meets most of
# their 50 ps of hold on addr_in, wd_in, ce_in and we_in without delay cells, and the read data gains the
# same time. The inputs come straight from registers, so their setup has room for it. The chains are kept
# from the repairs, which would otherwise resize or remove them and lose the lead.
set early_aim 40.0
set early_tolerance 20.0
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach name $::sram_clock_pins {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]

    # Aim the last buffer just outside the macro edge that holds the pin
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set target_x [expr {[$box xMax] + $dbu}]
    } else {
        set target_x [expr {[$box xMin] - $dbu - [$buffer_master getWidth]}]
    }
    set target_y [expr {min($pin_y, [$box yMax] - [$buffer_master getHeight])}]

    # Rank the tree nets that lead the registers by enough, by distance
    set latency [register_latency $sample_pins]
    set ranked {}
    foreach entry $clock_nets {
        lassign $entry tree_net inverted driver drives_gate
        if {$inverted || $driver eq "" || $drives_gate} {
            continue
        }
        set lead [expr {$latency - [get_property [get_pins [$driver getName]] arrival_max_rise]}]
        if {$lead < $early_aim} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lappend ranked [list [expr {abs($driver_x - $target_x) + abs($driver_y - $target_y)}] $tree_net $driver]
    }
    set ranked [lsort -integer -index 0 $ranked]

    # Try from the nearest on and keep the closest lead
    set best ""
    set best_miss 1e9
    foreach candidate $ranked {
        lassign $candidate distance tree_net driver
        set chain [lay_chain $tree_net $driver $pin $target_x $target_y $buffer_master clkbuf_sram_$index]
        estimate_parasitics -placement
        set early [expr {[register_latency $sample_pins] - [get_property [get_pins "$name/clk"] arrival_max_rise]}]
        set miss [expr {abs($early - $early_aim)}]
        if {$miss < $best_miss} {
            set best $candidate
            set best_early $early
            set best_miss $miss
        }
        remove_chain $pin $chain
        if {$miss < 5.0} {
            break
        }
    }
    if {$best eq ""} {
        utl::error FLW 959 "no tree net leads the registers by $early_aim ps for $name"
    }

    # Lay the chosen chain and keep it
    lassign $best distance tree_net driver
    lassign [lay_chain $tree_net $driver $pin $target_x $target_y $buffer_master clkbuf_sram_$index] cells nets
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
    }
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
    }
    incr index
    utl::info FLW 955 [format "%s/clk from %s over %d buffers, %.1f um, %.1f ps before the registers" \
        $name [$tree_net getName] [llength $cells] [expr {$distance / double($dbu)}] $best_early]
    if {$best_miss > $early_tolerance} {
        utl::warn FLW 954 [format "%s/clk misses the wanted lead by %.1f ps" $name $best_miss]
    }
}
estimate_parasitics -placement

# Report the register latency with the macros hung on
utl::info FLW 958 [format "clk register latency %.1f ps with the SRAMs on the tree" [register_latency $register_pins]]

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
