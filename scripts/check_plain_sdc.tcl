# Plain constraints against the project's

source [file join [file dirname [info script]] .. flow port_timing.tcl]
set plain $::env(PLAIN_SDC)
set tolerance 2.0
set failures 0

# Read the handed-off netlist and parasitics with one corner's libraries
foreach library $::env(LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ascoli_rnnt
read_spef $::env(SPEF)

# Read the plain constraints and catch every message
with_output_to_variable messages [list read_sdc $plain]
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts "check plain sdc: FAIL $plain: $line"
        incr failures
    }
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    puts "check plain sdc: FAIL $plain brought in the sign-off command's at_mean_arrival"
    incr failures
}
puts "check plain sdc: read $plain"

# Time the ports and compare them with the project's constraints
set timing $::env(PLAIN_TIMING)
write_port_timing $timing
set reference [open $::env(PROJECT_TIMING) r]
set project {}
gets $reference header
while {[gets $reference line] >= 0} {
    dict set project [lindex [split $line \t] 0] [lrange [split $line \t] 2 end]
}
close $reference

set table [open $timing r]
gets $table header
set compared 0
set largest 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set port [lindex $fields 0]
    if {![dict exists $project $port]} {
        puts "check plain sdc: FAIL $port is not in $::env(PROJECT_TIMING)"
        incr failures
        continue
    }
    foreach name {setup_slack hold_slack max_arrival min_arrival} mine [lrange $fields 2 end] theirs [dict get $project $port] {
        if {$mine eq "-" && $theirs eq "-"} {
            continue
        }
        if {$mine eq "-" || $theirs eq "-"} {
            puts "check plain sdc: FAIL $port $name is $mine here and $theirs under the project's constraints"
            incr failures
            continue
        }
        set difference [expr {abs($mine - $theirs)}]
        set largest [expr {max($largest, $difference)}]
        incr compared
        if {$difference > $tolerance} {
            puts "check plain sdc: FAIL $port $name is $mine ps here and $theirs ps under the project's constraints"
            incr failures
        }
    }
}
close $table
puts [format "check plain sdc: %d figures compared, largest difference %.3f ps" $compared $largest]

if {$failures || !$compared} {
    puts "check plain sdc: FAIL $plain ($failures failures)"
    exit 1
}
puts "check plain sdc: PASS $plain"
