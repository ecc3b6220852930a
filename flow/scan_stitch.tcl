# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7

# First stages of synchronizers
# A chain must never end on one, and its scan output may feed only its own second stage.
set first_stage_patterns {*meta_q*}

# The one signal input of a buffer or inverter, or none
proc through_pin {inst} {
    set inputs {}
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $inputs 0]
    }
    return ""
}

proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        set input [through_pin [$iterm getInst]]
        if {[string match ICG* $master_name]} {
            set input CLK
        } elseif {$input eq ""} {
            utl::error FLW 931 "clock net [$net getName] is driven by $master_name"
        }
        set source [clock_source [[[$iterm getInst] findITerm $input] getNet]]
    }
    set clock_of_net($net) $source
    return $source
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The flop whose D reads this flop's QN, through buffers and inverters only
proc second_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
                return $inst
            }
            if {[through_pin $inst] ne ""} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    utl::error FLW 932 "no second stage found behind [$flop getName]"
}

# Sort the flops by clock
# Units are single flops, or a synchronizer's first stage with its second stage behind it.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set follower [dict create]
foreach flop $flops {
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [$flop getName]]} {
            dict set follower $flop [second_stage $flop]
        }
    }
}
set followers [dict values $follower]
set units [dict create clk {} hclk {}]
foreach flop $flops {
    if {$flop in $followers} {
        continue
    }
    set clock [clock_source [[$flop findITerm CLK] getNet]]
    if {![dict exists $units $clock]} {
        utl::error FLW 933 "[$flop getName] is clocked from $clock"
    }
    lassign [$flop getLocation] x y
    set members [list $flop]
    if {[dict exists $follower $flop]} {
        lappend members [dict get $follower $flop]
    }
    dict lappend units $clock [list $x $y $members]
}

# Order one chain's units by place
# The units are cut into columns of equal count, walked north in even columns and south in odd ones, so
# that a chain starts and ends at the south edge, where its pins are.
proc serpentine {units columns} {
    set units [lsort -integer -index 0 $units]
    set per_column [expr {int(ceil([llength $units] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $units [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2} {
            set slice [lsort -integer -decreasing -index 1 $slice]
        } else {
            set slice [lsort -integer -index 1 $slice]
        }
        foreach unit $slice {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous

    # Remove the tie cell that held the port low in the RTL
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [$tied getITerms]
        if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $drivers 0] getInst]
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 934 "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Cut the core clock's units into balanced bands from west to east
set core_units [lsort -integer -index 0 [dict get $units clk]]
set per_chain [expr {int(ceil([llength $core_units] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core_units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch $chain [serpentine $band 4]
}

# Put every fabric flop on the last chain
stitch $core_chains [serpentine [dict get $units hclk] 4]
