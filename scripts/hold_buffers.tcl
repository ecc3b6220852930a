# Hold buffers by endpoint group

read_db $::env(ODB)
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(PATTERN)] ? $::env(PATTERN) : "hold*"}]

proc is_hold_buffer {inst} {
    global pattern
    return [string match $pattern [$inst getName]]
}

# Gates pass the delay on to the registers, macros and ports that they feed
proc passes_through {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock]}]
}

# Group one sink pin
proc sink_group {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sram
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        return scan
    }
    if {[regexp {_sync\.(meta|sync)_q} [$inst getName]]} {
        return crossing
    }
    if {[$master isSequential]} {
        return register
    }
    return logic
}

# Follow each hold buffer to the pins that it delays
set buffers 0
set by_vt [dict create LVT 0 SLVT 0 other 0]
set by_group [dict create sram 0 scan 0 crossing 0 register 0 logic 0 port 0 mixed 0]
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    switch -glob -- [[$inst getMaster] getName] {
        *_SL { dict incr by_vt SLVT }
        *_L { dict incr by_vt LVT }
        default { dict incr by_vt other }
    }
    incr buffers
    set groups {}
    set pending [list $inst]
    set seen [dict create]
    while {$pending ne {}} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} {
                    continue
                }
                set next [$sink getInst]
                if {[is_hold_buffer $next] || [passes_through $next]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend pending $next
                    }
                    continue
                }
                set group [sink_group $sink]
                lappend groups $group
                dict set endpoints "[$next getName]/[[$sink getMTerm] getName]" $group
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend groups port
                foreach bterm [$net getBTerms] {
                    dict set endpoints [$bterm getName] port
                }
            }
        }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1} {
        dict incr by_group [lindex $groups 0]
    } else {
        dict incr by_group mixed
    }
}
if {$buffers == 0} {
    puts "hold_buffers: no instance is named $pattern"
    exit 1
}
puts "hold buffers: $buffers (instances named $pattern)"
puts "hold buffers by threshold voltage:"
dict for {vt count} $by_vt {
    puts [format "  %-9s %6d" $vt $count]
}
puts "buffers by the group of the pins they delay:"
dict for {group count} $by_group {
    puts [format "  %-9s %6d" $group $count]
}
set endpoint_counts [dict create sram 0 scan 0 crossing 0 register 0 logic 0 port 0]
dict for {name group} $endpoints {
    dict incr endpoint_counts $group
}
puts "delayed pins by group:"
dict for {group count} $endpoint_counts {
    puts [format "  %-9s %6d" $group $count]
}

# Clock group of a register
# The group is the clock gate or port that its clock comes from through buffers and inverters.
proc clock_group {inst} {
    global group_of_net
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set group ""
    while {$net ne "NULL"} {
        if {[info exists group_of_net($net)]} {
            set group $group_of_net($net)
            break
        }
        lappend path $net
        if {[llength [$net getBTerms]] > 0} {
            set group [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            set group "undriven"
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set group [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set group [$driver getName]
            break
        }
        set net [$input getNet]
    }
    foreach visited $path {
        set group_of_net($visited) $group
    }
    return $group
}

# The register that drives a pin through buffers and inverters alone, and whether a hold buffer is on the way
proc driving_register {iterm} {
    set net [$iterm getNet]
    set delayed 0
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match SDF* [[$driver getMaster] getName]]} {
            return [list $driver $delayed]
        }
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            return {}
        }
        if {[is_hold_buffer $driver]} {
            set delayed 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Count register-to-register hops by clock group
# A scan hop runs from QN to SI. A copy is a D pin that a register drives through buffers and inverters
# alone. Hops between two clock groups see the derate of both subtrees below the point where the clocks
# part.
set hops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SI D} kind {scan copy} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set found [driving_register $iterm]
        if {$found eq {}} {
            continue
        }
        lassign $found source delayed
        set where [expr {[clock_group $source] eq [clock_group $inst] ? "inside" : "between"}]
        dict incr hops "$kind $where $delayed"
    }
}
puts "register-to-register hops by clock group (all, with a hold buffer):"
foreach kind {scan copy} {
    foreach where {inside between} {
        set all 0
        set delayed 0
        foreach flag {0 1} {
            if {[dict exists $hops "$kind $where $flag"]} {
                incr all [dict get $hops "$kind $where $flag"]
                if {$flag} {
                    incr delayed [dict get $hops "$kind $where $flag"]
                }
            }
        }
        puts [format "  %-5s %-8s group %6d %6d" $kind $where $all $delayed]
    }
}
