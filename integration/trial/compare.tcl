# Parent figures against the block's own

source [file join [file dirname [info script]] settings.tcl]
set work [lindex $argv 0]
set block_timing [lindex $argv 1]
set signoff_timing [lindex $argv 2]
set corners {slow SS typical TT fast FF}
set ports {enc_valid enc_data[0] enc_data[255] enc_ready sym_ready sym_valid sym_data[0] sym_last ahb_hsel ahb_hwdata[0]
    ahb_hreadyout ahb_hrdata[0] hresetn}
set figures {setup_slack hold_slack max_arrival min_arrival}

proc read_ports {file} {
    set table [open $file r]
    gets $table
    set found {}
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        dict set found [lindex $fields 0] [lrange $fields 1 end]
    }
    close $table
    return $found
}

# Worst slack of each port in a sign-off timing table, in ps
# Outputs have rows of their own. An input counts only where it starts the worst path to an endpoint.
proc read_signoff {file} {
    set found {}
    set table [open $file r]
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign [lrange $fields 1 6] side role top_level value endpoint startpoint
        set port [expr {[string match "output*" $role] ? $endpoint : $startpoint}]
        if {[string first / $port] >= 0} {
            continue
        }
        set key [expr {$side eq "max" ? "setup_slack" : "hold_slack"}]
        set value [expr {1000.0 * $value}]
        if {![dict exists $found $port $key] || $value < [dict get $found $port $key]} {
            dict set found $port $key $value
        }
    }
    close $table
    return $found
}

# Count the ports by their difference from a block table, and find the largest
proc differences {parent block index budgets} {
    set largest 0.0
    set where -
    set counts {2 0 5 0 more 0}
    dict for {port fields} $parent {
        set budgeted 0
        foreach pattern [dict keys $budgets] {
            if {[string match $pattern $port]} {
                set budgeted 1
            }
        }
        if {!$budgeted || ![dict exists $block $port]} {
            continue
        }
        set mine [lindex $fields $index]
        set theirs [lindex [dict get $block $port] $index]
        if {$mine eq "-" || $theirs eq "-"} {
            continue
        }
        set difference [expr {$mine - $theirs}]
        dict incr counts [expr {abs($difference) <= 2 ? 2 : abs($difference) <= 5 ? 5 : "more"}]
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set where $port
        }
    }
    format "within 2 ps %3d, 2 to 5 ps %3d, over 5 ps %3d, largest %+.1f ps (%s)" \
        [dict get $counts 2] [dict get $counts 5] [dict get $counts more] $largest $where
}

proc show {value} {
    if {$value eq "" || $value eq "-"} {
        return -
    }
    return [format %.1f $value]
}

set output [open $work/compare.txt w]
foreach {corner label} $corners {
    set parent [read_ports $work/ports_$corner.tsv]
    set layout [read_ports $work/block_$corner.tsv]
    set timer [read_ports [format $block_timing $corner]]
    set signoff {}
    set signoff_file [format $signoff_timing $label]
    if {[file exists $signoff_file]} {
        set signoff [read_signoff $signoff_file]
    } else {
        puts "trial compare: no sign-off table $signoff_file"
    }

    # Differences from the block's own sessions over the budgeted ports
    foreach {name block} [list "layout tool" $layout "sign-off timer" $timer] {
        foreach figure $figures index {1 2 3 4} {
            set line [format "%-8s %-14s %-12s %s" $corner $name $figure [differences $parent $block $index $budgets]]
            puts $output $line
            puts "trial compare: $line"
        }
    }

    # Chosen ports beside the sign-off figures
    puts $output [format "%-8s %-14s %-12s %8s %8s %8s %8s" $corner port figure parent layout timer signoff]
    foreach port $ports {
        foreach figure $figures index {1 2 3 4} {
            set mine [lindex [dict get $parent $port] $index]
            set own [lindex [dict get $layout $port] $index]
            set theirs [lindex [dict get $timer $port] $index]
            if {$mine eq "-" && $theirs eq "-"} {
                continue
            }
            set reference ""
            if {[dict exists $signoff $port $figure]} {
                set reference [dict get $signoff $port $figure]
            }
            puts $output [format "%-8s %-14s %-12s %8s %8s %8s %8s" $corner $port $figure [show $mine] [show $own] [show $theirs] \
                [show $reference]]
        }
    }
}
close $output
puts "trial compare: wrote $work/compare.txt"
