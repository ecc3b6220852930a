#!/usr/bin/env tclsh
# Cells by unit and class

proc fail {message} {
    puts stderr "cell report: FAIL: $message"
    exit 1
}

proc note {message} {
    puts "cell report: $message"
    flush stdout
}

# Read the options
set usage "usage: cell_report.tcl -netlist FLAT.v -units UNITS.v -results RESULTS.txt -out DIR -lib LIB.."
set libraries {}
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist_file $value }
        -units { set units_file $value }
        -results { set results_file $value }
        -out { set out_dir $value }
        -lib { lappend libraries $value }
        default { fail "unknown option $option\n$usage" }
    }
}
if {[llength $argv] % 2 != 0 || ![info exists netlist_file] || ![info exists units_file]
        || ![info exists results_file] || ![info exists out_dir] || [llength $libraries] == 0} {
    fail $usage
}
foreach file [list $netlist_file $units_file $results_file {*}$libraries] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out_dir

# Name the registers on each side of the model's tables
# A cell is table logic if every path into it starts at the table's index register and every path out
# of it ends at the register behind the table.
set tables {
    sigmoid_i  {u_lstm_cell.s1_i}          {u_lstm_cell.s2_i}
    sigmoid_f  {u_lstm_cell.s1_f}          {u_lstm_cell.s2_f}
    tanh_g     {u_lstm_cell.s1_g}          {u_lstm_cell.s2_g}
    sigmoid_o  {u_lstm_cell.s1_o}          {u_lstm_cell.s2_o}
    tanh_c     {u_lstm_cell.s6_t_index}    {u_lstm_cell.s7_t}
    tanh_joint {u_operand_unit.sum_q}      {u_operand_unit.op_group0_q u_operand_unit.op_group1_q
                                            u_operand_unit.op_group2_q u_operand_unit.op_group3_q}
    exp        {u_logit_unit.exp_index}    {u_logit_unit.exp_value}
    log        {u_logit_unit.fraction}     {u_logit_unit.log_value}
}

# Name the classes
# A cell takes the first class that fits, in this order.
set classes {
    flop        "flops"
    clock_gate  "clock gates"
    macro       "SRAM macros"
    flop_out    "inverters on flop outputs"
    table       "table logic"
    flop_in     "inverters on flop inputs"
    adder       "adders (FA, MAJ)"
    enable_mux  "enable multiplexers"
    select_mux  "other multiplexers"
    buffer      "buffers"
    logic       "other logic"
}

# Read pin directions and cell kinds from the libraries
proc read_library {path} {
    global direction cell_kind
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set cell ""
    set pin ""
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set cell_kind($cell) combinational
            incr count
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> group pin]} {
            if {$group eq "bus"} {
                set bus $pin
            } elseif {[info exists bus] && [string match "$bus\\\[*" $pin]} {
                set pin $bus
            } else {
                unset -nocomplain bus
            }
        } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> value]} {
            set direction($cell,$pin) $value
        } elseif {[regexp {^\s*ff\s*\(} $line]} {
            set cell_kind($cell) flop
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            set cell_kind($cell) clock_gate
        } elseif {[regexp {^\s*memory\s*\(} $line]} {
            set cell_kind($cell) macro
        }
    }
    close $channel
    if {$count == 0} {
        fail "no cells in library $path"
    }
    note "read $count cells from [file tail $path]"
}

foreach library $libraries {
    read_library $library
}

# Split a connection into bits, most significant first
proc connection_bits {tag text line_number} {
    global vector_range
    set text [string trim $text]
    if {$text eq ""} {
        return {}
    }
    if {[string index $text 0] eq "\{"} {
        if {[string index $text end] ne "\}"} {
            fail "$tag line $line_number: unclosed concatenation"
        }
        set items [split [string range $text 1 end-1] ,]
    } else {
        set items [list $text]
    }
    set bits {}
    foreach item $items {
        set item [string trim $item]
        if {[regexp {^(\d+)'([bh])([0-9a-fA-F]+)$} $item -> width base digits]} {
            if {$base eq "h"} {
                set value [expr "0x$digits"]
            } else {
                set value [expr "0b$digits"]
            }
            for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
                lappend bits "const[expr {($value >> $bit) & 1}]"
            }
        } elseif {[regexp {^\\\S+$} $item]} {
            lappend bits $item
        } elseif {[regexp {^[A-Za-z_][\w$]*\[\d+\]$} $item]} {
            lappend bits $item
        } elseif {[regexp {^[A-Za-z_][\w$]*$} $item]} {
            if {[info exists vector_range($tag,$item)]} {
                lassign $vector_range($tag,$item) msb lsb
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                    lappend bits "$item\[$bit\]"
                }
            } else {
                lappend bits $item
            }
        } else {
            fail "$tag line $line_number: cannot read the connection '$item'"
        }
    }
    return $bits
}

# Read a flat netlist of library cells
proc read_netlist {tag path} {
    global cells cell_type connections driver loads port_inputs port_outputs vector_range direction cell_kind
    set cells($tag) {}
    set port_inputs($tag) {}
    set port_outputs($tag) {}
    set channel [open $path r]
    set line_number 0
    set state header
    while {[gets $channel line] >= 0} {
        incr line_number
        if {$state eq "end"} {
            if {[string trim $line] ne ""} {
                fail "$tag line $line_number: text after endmodule"
            }
            continue
        }
        if {$state eq "header"} {
            if {[regexp {^/\*.*\*/$} $line] || [string trim $line] eq ""} {
                continue
            }
            if {[regexp {^module\s} $line]} {
                set state module
                if {[regexp {\);\s*$} $line]} {
                    set state body
                }
                continue
            }
            fail "$tag line $line_number: unexpected line before the module"
        }
        if {$state eq "module"} {
            if {[regexp {\);\s*$} $line]} {
                set state body
            }
            continue
        }
        if {$state eq "cell"} {
            if {[regexp {^\s+\.([A-Za-z_]\w*)\((.*)\),?$} $line -> pin text]} {
                if {![info exists direction($type,$pin)]} {
                    fail "$tag line $line_number: $type has no pin $pin in the libraries"
                }
                set bits [connection_bits $tag $text $line_number]
                set width [llength $bits]
                set position 0
                foreach net $bits {
                    set pin_bit [expr {$width > 1 ? "$pin\[[expr {$width - 1 - $position}]\]" : $pin}]
                    incr position
                    lappend connections($tag,$name) [list $pin_bit $net $direction($type,$pin)]
                }
                continue
            }
            if {[regexp {^\s+\);$} $line]} {
                set state body
                continue
            }
            fail "$tag line $line_number: cannot read a pin of $name"
        }
        if {[regexp {^\s+(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;$} \
                $line -> kind msb lsb net]} {
            set bits [list $net]
            if {$msb ne ""} {
                set vector_range($tag,$net) [list $msb $lsb]
                set bits [connection_bits $tag $net $line_number]
            }
            if {$kind eq "input"} {
                lappend port_inputs($tag) {*}$bits
            } elseif {$kind eq "output"} {
                lappend port_outputs($tag) {*}$bits
            } elseif {$kind eq "inout"} {
                fail "$tag line $line_number: inout port $net"
            }
            continue
        }
        if {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($} $line -> type name]} {
            if {![info exists cell_kind($type)]} {
                fail "$tag line $line_number: cell $type is in none of the libraries"
            }
            set name [string trimleft $name \\]
            if {[info exists cell_type($tag,$name)]} {
                fail "$tag line $line_number: second cell named $name"
            }
            set cell_type($tag,$name) $type
            set connections($tag,$name) {}
            lappend cells($tag) $name
            set state cell
            continue
        }
        if {[regexp {^endmodule\s*$} $line]} {
            set state end
            continue
        }
        fail "$tag line $line_number: cannot read '[string range $line 0 80]'"
    }
    close $channel
    if {$state ne "end"} {
        fail "$tag: $path ends before endmodule"
    }

    # Index drivers and loads
    foreach name $cells($tag) {
        foreach connection $connections($tag,$name) {
            lassign $connection pin_bit net pin_direction
            if {[string match const* $net]} {
                continue
            }
            if {$pin_direction eq "output"} {
                if {[info exists driver($tag,$net)]} {
                    fail "$tag: net $net has two drivers"
                }
                set driver($tag,$net) [list $name $pin_bit]
            } elseif {$pin_direction eq "input"} {
                lappend loads($tag,$net) [list $name $pin_bit]
            } else {
                fail "$tag: pin $pin_bit of $cell_type($tag,$name) is $pin_direction"
            }
        }
    }
    note "read [llength $cells($tag)] cells from [file tail $path]"
}

read_netlist flat $netlist_file
read_netlist units $units_file

# Check the flat total against the synthesis report
set results [open $results_file r]
set results_text [read $results]
close $results
if {![regexp -line {^cells (\d+)$} $results_text -> reported_cells]
        || ![regexp -line {^registers (\d+)$} $results_text -> reported_registers]} {
    fail "no cell or register count in $results_file"
}
if {[llength $cells(flat)] != $reported_cells} {
    fail "[llength $cells(flat)] cells in the netlist, $reported_cells in $results_file"
}
note "netlist holds the $reported_cells cells of [file tail $results_file]"

# Give every net a name by its logic cone
# Ports, constants and the outputs of flops, clock gates and macros carry their own names. A gate's
# output is named by its type and the names of its inputs, so two netlists with the same cells get the
# same names whatever their made-up instance names.
proc intern {key} {
    global key_id next_id
    if {![info exists key_id($key)]} {
        set key_id($key) [incr next_id]
    }
    return $key_id($key)
}
set next_id 0

proc net_name {tag net} {
    global net_label
    if {[string match const* $net]} {
        return $net
    }
    if {[info exists net_label($tag,$net)]} {
        return $net_label($tag,$net)
    }
    fail "$tag: net $net has no driver"
}

proc input_key {tag name} {
    global connections
    set inputs {}
    foreach connection $connections($tag,$name) {
        lassign $connection pin_bit net pin_direction
        if {$pin_direction eq "input"} {
            lappend inputs "$pin_bit=[net_name $tag $net]"
        }
    }
    return [lsort $inputs]
}

proc name_cones {tag} {
    global cells cell_type cell_kind connections driver loads port_inputs port_outputs net_label cell_key
    global order
    foreach net $port_inputs($tag) {
        set net_label($tag,$net) "port:$net"
    }

    # Name the outputs of the sequential cells, which the two netlists name alike
    set logic {}
    foreach name $cells($tag) {
        set kind $cell_kind($cell_type($tag,$name))
        if {$kind eq "combinational"} {
            lappend logic $name
            continue
        }
        if {[regexp {^_\d+_$} $name] || [regexp {\._\d+_$} $name]} {
            fail "$tag: $kind $name has a made-up name"
        }
        foreach connection $connections($tag,$name) {
            lassign $connection pin_bit net pin_direction
            if {$pin_direction eq "output"} {
                set net_label($tag,$net) "$name/$pin_bit"
            }
        }
    }

    # Name the gates from the registers and ports forward
    set ready {}
    foreach name $logic {
        set count 0
        foreach connection $connections($tag,$name) {
            lassign $connection pin_bit net pin_direction
            if {$pin_direction eq "input" && ![string match const* $net] && [info exists driver($tag,$net)]} {
                set source [lindex $driver($tag,$net) 0]
                if {$cell_kind($cell_type($tag,$source)) eq "combinational"} {
                    incr count
                }
            }
        }
        set pending($name) $count
        if {$count == 0} {
            lappend ready $name
        }
    }
    set order($tag) {}
    while {[llength $ready] > 0} {
        set next {}
        foreach name $ready {
            lappend order($tag) $name
            set id [intern "$cell_type($tag,$name) [input_key $tag $name]"]
            set cell_key($tag,$name) $id
            foreach connection $connections($tag,$name) {
                lassign $connection pin_bit net pin_direction
                if {$pin_direction ne "output"} {
                    continue
                }
                set net_label($tag,$net) "$id/$pin_bit"
                if {![info exists loads($tag,$net)]} {
                    continue
                }
                foreach load $loads($tag,$net) {
                    set reader [lindex $load 0]
                    if {[info exists pending($reader)]} {
                        if {[incr pending($reader) -1] == 0} {
                            lappend next $reader
                        }
                    }
                }
            }
        }
        set ready $next
    }
    if {[llength $order($tag)] != [llength $logic]} {
        fail "$tag: [expr {[llength $logic] - [llength $order($tag)]}] gates lie on a combinational loop"
    }

    # Name the sequential cells by their inputs as well
    foreach name $cells($tag) {
        if {![info exists cell_key($tag,$name)]} {
            set cell_key($tag,$name) [intern "$cell_type($tag,$name) $name [input_key $tag $name]"]
        }
    }
    set outputs {}
    foreach net $port_outputs($tag) {
        lappend outputs "$net=[net_name $tag $net]"
    }
    return $outputs
}

set flat_outputs [name_cones flat]
note "named the cones of the flat netlist"
set units_outputs [name_cones units]
note "named the cones of the grouped netlist"
if {$flat_outputs ne $units_outputs} {
    fail "the output ports are driven differently in the two netlists"
}

# Match the cells of the two netlists
foreach tag {flat units} {
    foreach name $cells($tag) {
        lappend members($tag,$cell_key($tag,$name)) $name
    }
}
set unmatched 0
foreach entry [array names members flat,*] {
    set id [lindex [split $entry ,] 1]
    set flat_count [llength $members($entry)]
    set units_count [expr {[info exists members(units,$id)] ? [llength $members(units,$id)] : 0}]
    if {$flat_count != $units_count} {
        if {$unmatched < 5} {
            puts stderr "cell report: [lindex $members($entry) 0] ($cell_type(flat,[lindex $members($entry) 0])):\
                $flat_count in the flat netlist, $units_count in the grouped one"
        }
        incr unmatched [expr {abs($flat_count - $units_count)}]
    }
}
if {$unmatched > 0 || [llength $cells(flat)] != [llength $cells(units)]} {
    fail "$unmatched cells differ between the flat and the grouped netlist"
}
note "every one of the [llength $cells(flat)] cells matches a cell of the grouped netlist"

# Give each flat cell the unit of its match
proc unit_of {name} {
    if {[regexp {^_\d+_$} $name]} {
        return top
    }
    set first [lindex [split $name .] 0]
    if {[string match u_gate_* $first] || [string match lane_gate* $first]} {
        return clock_gate
    }
    if {![string match u_* $first]} {
        fail "cannot tell the unit of $name"
    }
    return $first
}

proc part_of {name} {
    if {[regexp {^u_mac_array\.lane\[(\d+)\]\.} $name -> lane]} {
        return "lane $lane"
    }
    if {[regexp {^u_mac_array\.group\[(\d+)\]\.} $name -> group]} {
        return "group $group"
    }
    return ""
}

set shared_groups 0
set shared_cells 0
foreach entry [array names members flat,*] {
    set id [lindex [split $entry ,] 1]
    set flat_names [lsort $members($entry)]
    set unit_names [lsort $members(units,$id)]
    set seen {}
    foreach flat_name $flat_names unit_name $unit_names {
        set unit($flat_name) [unit_of $unit_name]
        set part($flat_name) [part_of $unit_name]
        lappend seen "$unit($flat_name) $part($flat_name)"
    }
    if {[llength [lsort -unique $seen]] > 1} {
        incr shared_groups
        incr shared_cells [llength $flat_names]
    }
}
note "$shared_groups sets of identical cells ($shared_cells cells) span two or more units and are shared out in name order"

# Sort the cells by family and kind
foreach name $cells(flat) {
    set type $cell_type(flat,$name)
    set kind $cell_kind($type)
    set family ""
    regexp {^([A-Z]+?)x?\d} $type -> family
    set cell_family($name) $family
    if {$kind ne "combinational"} {
        set class($name) $kind
    }
}
proc pin_net {name pin} {
    global connections
    foreach connection $connections(flat,$name) {
        if {[lindex $connection 0] eq $pin} {
            return [lindex $connection 1]
        }
    }
    return ""
}
proc driver_cell {net} {
    global driver
    if {[info exists driver(flat,$net)]} {
        return [lindex $driver(flat,$net) 0]
    }
    return ""
}
proc readers {net} {
    global loads
    if {[info exists loads(flat,$net)]} {
        return $loads(flat,$net)
    }
    return {}
}

# Mark the inverters on flop outputs
foreach name $cells(flat) {
    if {$cell_family($name) ne "INV"} {
        continue
    }
    set source [driver_cell [pin_net $name A]]
    if {$source ne "" && [info exists class($source)] && $class($source) eq "flop"} {
        set class($name) flop_out
        lappend flop_outputs($source) [pin_net $name Y]
    }
}

# Tag each gate with the table whose index register alone it reads, and whose output register alone
# it feeds
foreach {table index_registers output_registers} $tables {
    foreach register $index_registers {
        set table_index($register) $table
    }
    foreach register $output_registers {
        set table_output($register) $table
    }
}
proc register_of {name} {
    regsub {\$.*$} $name "" name
    regsub {\[\d+\]$} $name "" name
    return $name
}
proc merge_tags {tags} {
    set tags [lsort -unique [lsearch -all -inline -not -exact $tags none]]
    if {[llength $tags] == 0} {
        return none
    }
    if {[llength $tags] == 1} {
        return [lindex $tags 0]
    }
    return other
}

foreach name $cells(flat) {
    if {[info exists class($name)] && $class($name) eq "flop"} {
        set register [register_of $name]
        set index_of [expr {[info exists table_index($register)] ? $table_index($register) : "other"}]
        set output_of [expr {[info exists table_output($register)] ? $table_output($register) : "other"}]
        set flop_forward($name) $index_of
        set flop_backward($name) $output_of
        if {$index_of ne "other"} {
            incr table_flops($index_of,index)
        }
        if {$output_of ne "other"} {
            incr table_flops($output_of,output)
        }
    }
}
foreach {table index_registers output_registers} $tables {
    if {![info exists table_flops($table,index)] || ![info exists table_flops($table,output)]} {
        fail "the registers of table $table are not in the netlist"
    }
}

proc forward_tag {net} {
    global forward flop_forward
    if {[string match const* $net]} {
        return none
    }
    set source [driver_cell $net]
    if {$source eq ""} {
        return other
    }
    if {[info exists flop_forward($source)]} {
        return $flop_forward($source)
    }
    if {[info exists forward($source)]} {
        return $forward($source)
    }
    return other
}
foreach name $order(flat) {
    set tags {}
    foreach connection $connections(flat,$name) {
        lassign $connection pin_bit net pin_direction
        if {$pin_direction eq "input"} {
            lappend tags [forward_tag $net]
        }
    }
    set forward($name) [merge_tags $tags]
}

foreach net $port_outputs(flat) {
    set port_output($net) 1
}
foreach name [lreverse $order(flat)] {
    set tags {}
    foreach connection $connections(flat,$name) {
        lassign $connection pin_bit net pin_direction
        if {$pin_direction ne "output"} {
            continue
        }
        if {[info exists port_output($net)]} {
            lappend tags other
        }
        foreach load [readers $net] {
            lassign $load reader reader_pin
            if {[info exists backward($reader)]} {
                lappend tags $backward($reader)
            } elseif {[info exists flop_backward($reader)] && $reader_pin eq "D"} {
                lappend tags $flop_backward($reader)
            } else {
                lappend tags other
            }
        }
    }
    set backward($name) [merge_tags $tags]
}

foreach name $order(flat) {
    if {[info exists class($name)]} {
        continue
    }
    if {$forward($name) eq $backward($name) && $forward($name) ni {none other}} {
        set class($name) table
        incr table_cells($forward($name))
    }
}
foreach {table index_registers output_registers} $tables {
    if {![info exists table_cells($table)]} {
        fail "no cells found between the registers of table $table"
    }
}

# Find the inverters that feed only flop inputs
foreach name $order(flat) {
    if {[info exists class($name)] || $cell_family($name) ne "INV"} {
        continue
    }
    set net [pin_net $name Y]
    set targets [readers $net]
    if {[llength $targets] == 0 || [info exists port_output($net)]} {
        continue
    }
    set flop_inputs 1
    foreach load $targets {
        lassign $load reader reader_pin
        if {!([info exists class($reader)] && $class($reader) eq "flop" && $reader_pin eq "D")} {
            set flop_inputs 0
        }
    }
    if {$flop_inputs} {
        set class($name) flop_in
    }
}

# Find the adders
foreach name $order(flat) {
    if {![info exists class($name)] && $cell_family($name) in {FA HA MAJ}} {
        set class($name) adder
    }
}

# Find the multiplexers that hold a register
# The scan flop has no enable, so an enabled register reads its own output through a gate in front of
# D, perhaps behind one inverter.
foreach name $cells(flat) {
    if {!([info exists class($name)] && $class($name) eq "flop")} {
        continue
    }
    set source [driver_cell [pin_net $name D]]
    if {$source ne "" && $cell_family($source) eq "INV"} {
        set source [driver_cell [pin_net $source A]]
    }
    if {$source eq "" || [info exists class($source)] || $cell_family($source) in {INV BUF}} {
        continue
    }
    set own [list [pin_net $name QN]]
    if {[info exists flop_outputs($name)]} {
        lappend own {*}$flop_outputs($name)
    }
    foreach connection $connections(flat,$source) {
        lassign $connection pin_bit net pin_direction
        if {$pin_direction eq "input" && $net in $own} {
            set class($source) enable_mux
            incr register_muxes([register_of $name])
            break
        }
    }
}

# Find the other multiplexers
# An AND-OR or OR-AND gate with a signal in one term and its inverse in another selects between them.
proc inverse_of {net} {
    global cell_family inverses_seen
    if {[info exists inverses_seen($net)]} {
        return $inverses_seen($net)
    }
    set result {}
    set source [driver_cell $net]
    if {$source ne "" && $cell_family($source) eq "INV"} {
        lappend result [pin_net $source A]
    }
    foreach load [readers $net] {
        set reader [lindex $load 0]
        if {$cell_family($reader) eq "INV"} {
            lappend result [pin_net $reader Y]
        }
    }
    set inverses_seen($net) $result
    return $result
}
foreach name $order(flat) {
    if {[info exists class($name)] || $cell_family($name) ni {AO AOI OA OAI}} {
        continue
    }
    set terms {}
    foreach connection $connections(flat,$name) {
        lassign $connection pin_bit net pin_direction
        if {$pin_direction eq "input"} {
            lappend terms [list [string index $pin_bit 0] $net]
        }
    }
    foreach pair $terms {
        lassign $pair term net
        set inverses [inverse_of $net]
        foreach other $terms {
            if {[lindex $other 0] ne $term && [lindex $other 1] in $inverses} {
                set class($name) select_mux
                break
            }
        }
        if {[info exists class($name)]} {
            break
        }
    }
}

# Put the rest into buffers and other logic
foreach name $cells(flat) {
    if {[info exists class($name)]} {
        continue
    }
    if {$cell_family($name) eq "BUF"} {
        set class($name) buffer
    } elseif {$cell_family($name) in {INV AND OR NAND NOR XOR XNOR AO AOI OA OAI TIELO TIEHI}} {
        set class($name) logic
    } else {
        fail "cannot classify $name ($cell_type(flat,$name))"
    }
}
note "classified every cell"

# Count by unit and class
set unit_order {u_ahb_slave u_host_port u_seq_ctrl u_stall_gen u_reset_sync clock_gate u_enc_ingress
                u_sym_egress u_weight_store u_operand_unit u_mac_array u_requant u_lstm_cell u_logit_unit top}
set class_names [dict keys $classes]
set flop_total 0
foreach name $cells(flat) {
    incr count($unit($name),$class($name))
    incr count($unit($name),all)
    incr count(all,$class($name))
    incr count(all,all)
    if {$part($name) ne ""} {
        incr lane_count($part($name),all)
        incr lane_count($part($name),$class($name))
    }
    if {$class($name) eq "flop"} {
        incr flop_total
        lappend unit_registers($unit($name)) [register_of $name]
    }
    if {$class($name) eq "flop_out"} {
        set source [driver_cell [pin_net $name A]]
        incr register_inverters([register_of $source])
        if {$unit($name) eq "top"} {
            incr top_inverters($unit($source))
        }
    }
    if {$unit($name) ni $unit_order} {
        fail "unit $unit($name) of $name is not in the table"
    }
}
if {$count(all,all) != $reported_cells || $flop_total != $reported_registers} {
    fail "counted $count(all,all) cells and $flop_total flops, against $reported_cells and $reported_registers"
}
set unit_sum 0
foreach unit_name $unit_order {
    if {[info exists count($unit_name,all)]} {
        incr unit_sum $count($unit_name,all)
    }
}
if {$unit_sum != $reported_cells} {
    fail "units add up to $unit_sum cells, not $reported_cells"
}

proc value {name} {
    upvar count count
    return [expr {[info exists count($name)] ? $count($name) : 0}]
}

# Write the table by unit
set report [open $out_dir/cells_by_unit.txt w]
puts $report "# Generated by scripts/cell_report.tcl from [file tail $netlist_file] and [file tail $units_file]"
puts -nonewline $report [format "%-16s %7s" unit cells]
foreach class_name $class_names {
    puts -nonewline $report [format " %11s" $class_name]
}
puts $report ""
foreach unit_name [concat $unit_order all] {
    puts -nonewline $report [format "%-16s %7d" $unit_name [value $unit_name,all]]
    foreach class_name $class_names {
        puts -nonewline $report [format " %11d" [value $unit_name,$class_name]]
    }
    puts $report ""
}
foreach unit_name $unit_order {
    if {[info exists top_inverters($unit_name)]} {
        puts $report "# top holds $top_inverters($unit_name) inverters on flop outputs of $unit_name"
    }
}
close $report

# Write the table by class
set report [open $out_dir/cells_by_class.txt w]
puts $report "# Generated by scripts/cell_report.tcl from [file tail $netlist_file] and [file tail $units_file]"
foreach {class_name description} $classes {
    puts $report [format "%-12s %7d  %s" $class_name [value all,$class_name] $description]
}
puts $report [format "%-12s %7d  %s" all [value all,all] "cells of the flat netlist"]
foreach {table index_registers output_registers} $tables {
    puts $report [format "table %-12s %5d cells" $table $table_cells($table)]
}
close $report

# Write the lanes
set report [open $out_dir/cells_by_lane.txt w]
puts $report "# Generated by scripts/cell_report.tcl from [file tail $netlist_file] and [file tail $units_file]"
foreach lane_part [lsort -dictionary [array names lane_count *,all]] {
    set lane_part [lindex [split $lane_part ,] 0]
    puts -nonewline $report [format "%-9s %5d" $lane_part $lane_count($lane_part,all)]
    foreach class_name $class_names {
        set figure [expr {[info exists lane_count($lane_part,$class_name)] ? $lane_count($lane_part,$class_name) : 0}]
        puts -nonewline $report [format " %s=%d" $class_name $figure]
    }
    puts $report ""
    if {[regexp {^lane (\d+)$} $lane_part -> lane]} {
        set lane_group [expr {$lane / 8}]
    } else {
        set lane_group [lindex $lane_part 1]
    }
    incr group_count($lane_group) $lane_count($lane_part,all)
}
foreach lane_group [lsort -integer [array names group_count]] {
    puts $report [format "lanes %2d to %2d and their flags: %5d cells" [expr {8 * $lane_group}] \
        [expr {8 * $lane_group + 7}] $group_count($lane_group)]
}
close $report

# Write the registers of each unit
set report [open $out_dir/registers_by_unit.txt w]
puts $report "# Generated by scripts/cell_report.tcl from [file tail $netlist_file] and [file tail $units_file]"
puts $report "# unit, flops, enable multiplexers, inverters on the outputs, register"
foreach unit_name $unit_order {
    if {![info exists unit_registers($unit_name)]} {
        continue
    }
    set bits [dict create]
    foreach register $unit_registers($unit_name) {
        dict incr bits $register
    }
    foreach register [lsort -dictionary [dict keys $bits]] {
        set muxes [expr {[info exists register_muxes($register)] ? $register_muxes($register) : 0}]
        set inverters [expr {[info exists register_inverters($register)] ? $register_inverters($register) : 0}]
        puts $report [format "%-16s %5d %5d %5d  %s" $unit_name [dict get $bits $register] $muxes $inverters \
            $register]
    }
}
close $report

# Write the flops that load a constant
set report [open $out_dir/constant_flops.txt w]
puts $report "# Generated by scripts/cell_report.tcl from [file tail $netlist_file]"
set constant_flops 0
foreach name $cells(flat) {
    if {$class($name) ne "flop"} {
        continue
    }
    set net [pin_net $name D]
    set source [driver_cell $net]
    if {[string match const* $net] || ($source ne "" && $cell_family($source) in {TIELO TIEHI})} {
        puts $report $name
        incr constant_flops
    }
}
close $report

foreach {class_name description} $classes {
    note [format "%-26s %6d" $description [value all,$class_name]]
}
note "$constant_flops flops load a constant (constant_flops.txt)"
note "PASS: $count(all,all) cells, $flop_total flops, written to $out_dir"
