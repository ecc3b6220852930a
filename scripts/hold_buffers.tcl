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
set by_group [dict create sram 0 scan 0 crossing 0 register 0 logic 0 port 0 mixed 0]
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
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
