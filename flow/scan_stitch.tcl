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

# Gather the core units by their clock net
# Each group of registers behind a clock gate of its own gets its own subtree, and the timer counts the
# derate on each subtree below the point where two registers' clocks part. A scan hop between two groups
# then needs a hold buffer far more often than one inside a group, so each group's units stay together in
# a chain and a chain crosses from group to group as seldom as it can.
set groups [dict create]
foreach unit [dict get $units clk] {
    set net [[[lindex [lindex $unit 2] 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $unit
}

proc centre {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
    }
    return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# Order a group's units by place, from the south end when walking north and from the north end when walking
# south, in columns of about 10 um
proc group_order {units north} {
    set units [lsort -integer -index 0 $units]
    set width [expr {([lindex $units end 0] - [lindex $units 0 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set columns [expr {max(1, int(ceil($width / 10.0)))}]
    set per_column [expr {int(ceil([llength $units] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $units [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {($column % 2 == 0) == $north} {
            set slice [lsort -integer -index 1 $slice]
        } else {
            set slice [lsort -integer -decreasing -index 1 $slice]
        }
        foreach unit $slice {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

# Cut the groups into balanced bands from west to east
# Groups are taken in the order of their centres, and a band ends inside a group where its count is full.
set ordered_groups {}
dict for {net members} $groups {
    lappend ordered_groups [list [lindex [centre $members] 0] $net]
}
set core_count [llength [dict get $units clk]]
set per_chain [expr {int(ceil($core_count / double($core_chains)))}]
set bands {}
set band {}
set band_count 0
foreach entry [lsort -real -index 0 $ordered_groups] {
    set members [lsort -integer -index 0 [dict get $groups [lindex $entry 1]]]
    while {[llength $members] > 0} {
        set room [expr {$per_chain - $band_count}]
        set piece [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        lappend band $piece
        incr band_count [llength $piece]
        if {$band_count >= $per_chain} {
            lappend bands $band
            set band {}
            set band_count 0
        }
    }
}
if {$band ne {}} {
    lappend bands $band
}

# Walk a band's pieces in four columns
# The pieces are cut into columns of about equal count by their centres, walked north in even columns and
# south in odd ones, so that a chain starts and ends at the south edge, where its pins are.
proc walk_band {band} {
    set placed {}
    set count 0
    foreach piece $band {
        lappend placed [list {*}[centre $piece] $piece]
        incr count [llength $piece]
    }
    set placed [lsort -real -index 0 $placed]
    set per_column [expr {$count / 4.0}]
    set columns [list {} {} {} {}]
    set taken 0
    foreach entry $placed {
        set column [expr {min(3, int(($taken + [llength [lindex $entry 2]] / 2.0) / $per_column))}]
        lset columns $column [concat [lindex $columns $column] [list $entry]]
        incr taken [llength [lindex $entry 2]]
    }
    set order {}
    for {set column 0} {$column < 4} {incr column} {
        set north [expr {$column % 2 == 0}]
        if {$north} {
            set walk [lsort -real -index 1 [lindex $columns $column]]
        } else {
            set walk [lsort -real -decreasing -index 1 [lindex $columns $column]]
        }
        foreach entry $walk {
            lappend order {*}[group_order [lindex $entry 2] $north]
        }
    }
    return $order
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
    stitch $chain [walk_band [lindex $bands $chain]]
    utl::info FLW 935 "chain $chain: [llength [lindex $bands $chain]] clock groups"
}

# Put every fabric flop on the last chain, by clock group
set fabric_groups [dict create]
foreach unit [dict get $units hclk] {
    set net [[[lindex [lindex $unit 2] 0] findITerm CLK] getNet]
    dict lappend fabric_groups [$net getName] $unit
}
stitch $core_chains [walk_band [dict values $fabric_groups]]
utl::info FLW 935 "chain $core_chains: [dict size $fabric_groups] clock groups"
