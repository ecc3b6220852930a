# Port timing table

# Write each port's worst setup and hold slack, and for an output its latest and earliest arrival, in ps.
# An unconstrained figure is written as a dash.
proc write_port_timing {file} {
    set table [open $file w]
    puts $table "port\tdirection\tsetup_slack\thold_slack\tmax_arrival\tmin_arrival"
    foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        set figures {}
        foreach property {slack_max slack_min} {
            lappend figures [port_figure [get_property $object $property]]
        }
        if {$direction eq "output"} {
            foreach side {max min} {
                set path [lindex [find_timing_paths -to $object -path_delay $side] 0]
                if {$path eq ""} {
                    lappend figures -
                } else {
                    lappend figures [port_figure [get_property [lindex [get_property $path points] end] arrival]]
                }
            }
        } else {
            lappend figures - -
        }
        puts $table [join [concat $port $direction $figures] \t]
    }
    close $table
}

proc port_figure {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return -
    }
    return [format %.3f $value]
}
