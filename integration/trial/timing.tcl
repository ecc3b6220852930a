# Parent timing through the block's view

set here [file dirname [info script]]
source $here/settings.tcl
source $here/../../flow/port_timing.tcl
set corner $::env(CORNER_NAME)
set work $::env(WORK)

# Read the kit and the block's timing view of this corner
foreach library $::env(LIBS) {
    read_liberty $library
}
read_liberty $::env(BLOCK_LIB)
read_verilog $here/ascoli_parent.v
link_design ascoli_parent

# Take the block's boundary from its plain constraints
# The parent's ports are the block's ports, so every command that names ports and clocks applies as it
# stands, the 5% derates included. The view's clock-to-output arcs are nominal delays and get the derates
# here, while its setup and hold arcs already hold them. The SRAM derates name cells that the parent lacks.
set source [open $::env(BLOCK_SDC) r]
set boundary [open $work/boundary_$corner.sdc w]
set delays {}
while {[gets $source line] >= 0} {
    if {[regexp {^current_design\s} $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) .*\[get_ports \{(\S+)\}\]$} \
            $line -> direction value clock side port]} {
        dict set delays $port $side [list $direction $clock $value]
    }
    puts $boundary $line
}
close $source
close $boundary
with_output_to_variable messages [list read_sdc $work/boundary_$corner.sdc]
puts -nonewline $messages
puts "trial timing: read the boundary of $::env(BLOCK_SDC), [dict size $delays] ports with delays"

# Split each port delay into the interface's budget and the block's clock arrival
# Inputs count from the arrival, outputs back from it, so the arrival is the delay less the budget at an
# input and the budget less the delay at an output.
set arrivals {}
dict for {port sides} $delays {
    set budget ""
    dict for {pattern value} $budgets {
        if {$budget eq "" && [string match $pattern $port]} {
            set budget $value
        }
    }
    if {$budget eq ""} {
        continue
    }
    dict for {side entry} $sides {
        lassign $entry direction clock value
        set outside [expr {$side eq "-max" ? $budget : 0}]
        set arrival [expr {$direction eq "input" ? $value - $outside : $outside - $value}]
        dict lappend arrivals "$clock $direction $side" [format %.3f $arrival]
    }
}
dict for {key values} $arrivals {
    set values [lsort -unique -real $values]
    puts "trial timing: $corner $key: clock arrival [join $values {, }] ps over the budgeted ports"
}

# Time the ports through the view
write_port_timing $work/ports_$corner.tsv
puts "trial timing: wrote $work/ports_$corner.tsv"
report_checks -from [get_ports enc_valid] -format full_clock_expanded -digits 2 > $work/enc_valid_$corner.rpt
report_checks -to [get_ports sym_valid] -format full_clock_expanded -digits 2 > $work/sym_valid_$corner.rpt
report_checks -to [get_ports ahb_hrdata[0]] -path_delay min -format full_clock_expanded -digits 2 \
    > $work/ahb_hrdata_$corner.rpt
report_checks -path_delay min_max -group_path_count 3 -digits 2 > $work/worst_$corner.rpt
puts "trial timing: $corner done"
