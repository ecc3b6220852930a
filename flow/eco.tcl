# Blank penalty change on the routed block

# Read both corners and the routed block of release 1.1
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(START_ODB)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1_
set report [open $::env(REPORT) w]

proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
    flush $report
}

# Registers by the name that the RTL gives them
# A register's instance carries its kind after a dollar sign, which differs between registers.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} [string map {\\ {}} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}
note "[dict size $registers] registers in the start database"

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the start database"
    }
    return [dict get $registers $name]
}

proc instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# The net behind an input port's buffer
# Every input port drives one buffer (an input or a hold buffer), and new logic joins the port behind it.
proc port_input_net {name} {
    set buffers {}
    foreach iterm [[port_net $name] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        error "port $name drives [llength $buffers] buffers, not one"
    }
    return [pin_net [lindex $buffers 0] Y]
}

# The net that drives a net through buffers
# Hold buffers stand in front of some register inputs, and the new logic reads the signal ahead of them.
proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# Read the penalty logic
# The synthesized netlist is flat: ports, wires and cell instances with named pins.
proc read_logic {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    if {[regexp {\massign\M} $text]} {
        error "$path has assignments, which the change does not place"
    }
    set ports [dict create]
    foreach {- direction range names} [regexp -all -inline {\m(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                dict set ports $name $direction
            } else {
                regexp {\[(\d+):(\d+)\]} $range -> high low
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
    }
    set cells {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+_ASAP7_75t_[LR])\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
            continue
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]*)\s*\)} $body] {
            if {[regexp {'b} $net]} {
                error "$name/$pin is tied to a constant"
            }
            lappend pins $pin [string trimleft $net \\]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    return [list $ports $cells]
}

lassign [read_logic $::env(LOGIC)] logic_ports logic_cells
note "penalty logic: [llength $logic_cells] cells, [dict size $logic_ports] port bits"

# Start slack of stage 1
# The logit unit's stage-1 registers, read on the start database with its extracted wires, at the slow
# corner, before any change.
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)

proc stage_one_pins {} {
    set pins {}
    foreach name {u_logit_unit.low_offset} {
        lappend pins [get_pins -of_objects [get_cells [[register $name] getName]] -filter "name == D"]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend pins [get_pins -of_objects [get_cells [[register "u_logit_unit.low_value\[$bit\]"] getName]] -filter "name == D"]
        lappend pins [get_pins -of_objects [get_cells [[register "u_logit_unit.logit_q\[$bit\]"] getName]] -filter "name == D"]
    }
    return $pins
}

proc stage_one_slack {} {
    set worst 1e9
    foreach pin [stage_one_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

note [format "stage 1 setup slack before the change: %.1f ps (slow corner, extracted wires)" [stage_one_slack]]
note [format "block setup %.1f ps, hold %.1f ps before the change" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Open an incremental routing session
# Nets whose pins change get new routes at its end, and every other wire stays.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Nets of the penalty logic's inputs
# Each is found in the start database before any pin moves.
set inputs [dict create]

for {set bit 2} {$bit <= 16} {incr bit} {
    dict set inputs "addr_q_n\[$bit\]" [pin_net [register "u_ahb_slave.addr_q\[$bit\]"] QN]
}
foreach {port name} {
    size_ok_q_n u_ahb_slave.size_ok_q
    write_q_n u_ahb_slave.write_q
    state_q_n[0] u_ahb_slave.state_q[0]
    state_q_n[1] u_ahb_slave.state_q[1]
    hresp_q_n u_ahb_slave.ahb_hresp
    hreadyout_q_n u_ahb_slave.ahb_hreadyout
    status_wait_q_n[0] u_ahb_slave.status_wait_q[0]
    status_wait_q_n[1] u_ahb_slave.status_wait_q[1]
    status_enabled_q_n u_ahb_slave.status_enabled_q
    status_busy_q_n u_ahb_slave.status_busy_q
    core_reset_q_n u_ahb_slave.u_core_notice.u_req_sync.sync_q
    notice_req_q_n u_ahb_slave.u_fabric_notice.req
    notice_ack_q_n u_ahb_slave.u_fabric_notice.u_ack_sync.sync_q
    rst_q_n u_reset_sync.rst
} {
    dict set inputs $port [pin_net [register $name] QN]
}
dict set inputs hresetn [port_input_net hresetn]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set inputs "hwdata\[$bit\]" [port_input_net "ahb_hwdata\[$bit\]"]
}

# Present next-state nets, which the logic takes over
set takeovers {}
foreach {port name} {
    state_d[0] u_ahb_slave.state_q[0]
    state_d[1] u_ahb_slave.state_q[1]
    hresp_d u_ahb_slave.ahb_hresp
    hreadyout_d u_ahb_slave.ahb_hreadyout
    low_offset_d u_logit_unit.low_offset
} {
    set inst [register $name]
    dict set inputs $port [pin_net $inst D]
    lappend takeovers [string map {_d _next} $port] $inst D
}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [register "u_ahb_slave.ahb_hrdata\[$bit\]"]
    dict set inputs "hrdata_d\[$bit\]" [pin_net $inst D]
    lappend takeovers "hrdata_next\[$bit\]" $inst D
    set inst [register "u_logit_unit.low_value\[$bit\]"]
    dict set inputs "low_value_d\[$bit\]" [pin_net $inst D]
    lappend takeovers "low_value_next\[$bit\]" $inst D
}
set gate [instance u_ahb_slave.u_gate_hrdata.u_icg]
dict set inputs hrdata_enable [pin_net $gate ENA]
lappend takeovers hrdata_enable_next $gate ENA

# Logits 0 and 1 as the requantizer drains them
# The store of logit group 0 takes both straight from unit 0 and unit 1. Logit 0's store is taken over.
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [register "u_logit_unit.logit_q\[$bit\]"]
    dict set inputs "value_0\[$bit\]" [source_net [pin_net $inst D]]
    lappend takeovers "logit_0_next\[$bit\]" $inst D
    set upper [register "u_logit_unit.logit_q\[[expr {16 + $bit}]\]"]
    dict set inputs "value_1\[$bit\]" [source_net [pin_net $upper D]]
}
dict set inputs quad_0_write [pin_net [instance {u_logit_unit.logit_quad[0].u_gate_logit_q.u_icg}] ENA]

# New registers
# Each keeps the name that synthesis gives the patched RTL, so that the equivalence check pairs them.
proc new_instance {master name} {
    global block db
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    return [odb::dbInst_create $block $cell $name]
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set penalty {}
set config {}
set copy {}
# The database escapes the brackets of bus bits in instance names, and the new names follow it.
for {set bit 0} {$bit < 16} {incr bit} {
    lappend penalty [new_instance SDFHx1_ASAP7_75t_L "u_ahb_slave.penalty_q\\\[$bit\\\]\$_SDFF_PP0_"]
    lappend config [new_instance SDFHx1_ASAP7_75t_L "u_ahb_slave.link_config\\\[[expr {130 + $bit}]\\\]\$_DFF_P_"]
    lappend copy [new_instance SDFHx1_ASAP7_75t_L "u_host_port.cfg_penalty\\\[$bit\\\]\$_DFF_P_"]
}
set penalty_gate [new_instance ICGx1_ASAP7_75t_L u_ahb_slave.u_gate_penalty.u_icg]
set new_registers [concat $penalty $config $copy]

# Register outputs, read by the logic
for {set bit 0} {$bit < 16} {incr bit} {
    foreach {list port} {penalty penalty_q_n config config_q_n copy cfg_penalty_q_n} {
        set inst [lindex [set $list] $bit]
        set net [new_net "$prefix[string map {\\ {} \$ _ [ _ ] _ . _} [$inst getName]]_qn"]
        connect $inst QN $net
        dict set inputs "$port\[$bit\]" $net
    }
}

# Place the logic's cells in the database
set new_cells {}
set logic_nets [dict create]
foreach cell $logic_cells {
    lassign $cell master name pins
    set inst [new_instance $master "$prefix$name"]
    lappend new_cells $inst
    foreach {pin net} $pins {
        if {[dict exists $logic_ports $net]} {
            if {[dict get $logic_ports $net] eq "input"} {
                if {![dict exists $inputs $net]} {
                    error "penalty logic input $net has no net in the database"
                }
                connect $inst $pin [dict get $inputs $net]
                continue
            }
        }
        if {![dict exists $logic_nets $net]} {
            dict set logic_nets $net [new_net "$prefix[string map {[ _ ] _} $net]"]
        }
        connect $inst $pin [dict get $logic_nets $net]
    }
}
foreach {port direction} $logic_ports {
    if {$direction eq "input" && ![dict exists $inputs $port]} {
        error "penalty logic input $port is not connected"
    }
    if {$direction eq "output" && ![dict exists $logic_nets $port]} {
        error "penalty logic output $port is not driven"
    }
}

proc output {port} {
    global logic_nets
    return [dict get $logic_nets $port]
}

# Hand the changed next states to their registers
foreach {port inst pin} $takeovers {
    connect $inst $pin [output $port]
}
note "[expr {[llength $takeovers] / 3}] register and gate inputs taken over"

# Next states of the new registers
for {set bit 0} {$bit < 16} {incr bit} {
    connect [lindex $penalty $bit] D [output "penalty_next\[$bit\]"]
    connect [lindex $config $bit] D [output "config_next\[$bit\]"]
    connect [lindex $copy $bit] D [output "cfg_penalty_next\[$bit\]"]
}
connect $penalty_gate ENA [output penalty_enable]

# Cell centres and distances
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc group_centre {names} {
    set x 0
    set y 0
    foreach name $names {
        lassign [centre [register $name]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc nearest {point candidates} {
    set best ""
    foreach inst $candidates {
        set d [distance $point [centre $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

proc registers_matching {pattern} {
    global registers
    set found {}
    dict for {name inst} $registers {
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

# Starting places of the new registers
# Each group starts at the centre of the registers that it loads with, or for the penalty register,
# beside LIMIT.
set places [dict create]
set limit_centre [group_centre {u_ahb_slave.limit_q[0] u_ahb_slave.limit_q[1] u_ahb_slave.limit_q[2] u_ahb_slave.limit_q[3]}]
set config_group [registers_matching {u_ahb_slave.link_config\[12[6-9]\]}]
set copy_group [registers_matching {u_host_port.cfg_limit*}]
foreach inst $penalty {
    dict set places $inst $limit_centre
}
dict set places $penalty_gate $limit_centre
foreach inst $config {
    dict set places $inst [centre [lindex $config_group 0]]
}
foreach inst $copy {
    dict set places $inst [centre [lindex $copy_group 0]]
}

# Clock each new register from a leaf of its group's clock
# The configuration word and the core copy take the leaf of the nearest register of their group. The
# penalty register gets its own gate, clocked from the leaf of the nearest fabric gate.
set fabric_gates {}
foreach inst [$block getInsts] {
    if {[string match u_ahb_slave.*u_icg [$inst getName]] && $inst ne $penalty_gate} {
        lappend fabric_gates $inst
    }
}
set neighbour [nearest $limit_centre $fabric_gates]
connect $penalty_gate CLK [pin_net $neighbour CLK]
connect $penalty_gate SE [pin_net $neighbour SE]
set gated_clock [new_net ${prefix}clk_penalty_gate]
connect $penalty_gate GCLK $gated_clock
note "penalty gate clocked beside [$neighbour getName]"

# Buffer the gate's clock to its registers
# The gate alone left 90 ps of slew at the registers' clock pins at the typical corner, where the limit
# is 60 ps.
set penalty_clock_buffer [new_instance BUFx4f_ASAP7_75t_L ${prefix}clkbuf_penalty]
connect $penalty_clock_buffer A $gated_clock
set penalty_clock [new_net ${prefix}clk_penalty]
connect $penalty_clock_buffer Y $penalty_clock
$penalty_clock setSigType CLOCK
$gated_clock setSigType CLOCK
dict set places $penalty_clock_buffer $limit_centre

foreach inst $penalty {
    connect $inst CLK $penalty_clock
    connect $inst SE [pin_net $neighbour SE]
}
foreach {group members} [list $config $config_group $copy $copy_group] {
    foreach inst $group {
        set neighbour [nearest [dict get $places $inst] $members]
        connect $inst CLK [pin_net $neighbour CLK]
        connect $inst SE [pin_net $neighbour SE]
    }
    note "[llength $group] registers clocked from the leaf of [$neighbour getName]"
}

# Stitch the new registers into the chains
# Each group goes in front of a register of the group that it loads with, so that it stays in the chain
# of its own clock: the fabric's groups in chain 7 on hclk, the core copy in the chain of the configuration
# copy group.
proc insert_in_chain {group ahead} {
    set chain_net [pin_net $ahead SI]
    foreach inst $group {
        connect $inst SI $chain_net
        set chain_net [pin_net $inst QN]
    }
    connect $ahead SI $chain_net
    note "[llength $group] registers stitched in front of [$ahead getName]"
}
insert_in_chain $penalty [register {u_ahb_slave.limit_q[0]}]
insert_in_chain $config [register {u_ahb_slave.link_config[129]}]
insert_in_chain $copy [register {u_host_port.cfg_limit[0]}]

# Starting places of the logic's cells
# Each cell starts at the centre of the placed pins on its nets, found over a few rounds so that cells
# joined only to other new cells follow them. Clock, scan enable and reset trees are left out.
set new_cells [concat $new_cells $new_registers [list $penalty_gate $penalty_clock_buffer]]
foreach inst $new_cells {
    if {![dict exists $places $inst]} {
        dict set places $inst ""
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact [concat $new_registers [list $penalty_gate $penalty_clock_buffer]] $inst] >= 0} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $places $neighbour]} {
                    set point [dict get $places $neighbour]
                } else {
                    set point [centre $neighbour]
                }
                if {$point ne ""} {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}

# Start cells, held from here on
# Placement holds them in place, and repairs may neither size nor buffer them or their nets.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_cells $inst 1
    }
}

# Legalize every cell that is not a start cell
# Fillers give way, and the gaps are filled again afterwards.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict incr fillers [[$inst getMaster] getName]
    }
}

# Supply pins of added cells and fillers
# The database keeps no connection rules, so they are given again here, as the grid script gives them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc legalize {} {
    global block start_cells fillers
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    filler_placement [dict keys $fillers]
    check_placement
    global_connect
}

foreach inst $new_cells {
    lassign [dict get $places $inst] x y
    if {$x eq ""} {
        error "no starting place for [$inst getName]"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize

set moved 0
foreach inst $new_cells {
    set d [expr {[distance [dict get $places $inst] [centre $inst]] / double([$block getDbUnitsPerMicron])}]
    if {$d > $moved} {
        set moved $d
    }
}
note [format "%d new cells placed, the farthest %.1f um from its starting place" [llength $new_cells] $moved]
global_route -end_incremental

# Repair the new paths on global routes
# Start cells and nets are out of the repairs' reach, so that only the new logic is sized and buffered.
foreach inst [dict keys $start_cells] {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![string match $prefix* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -global_routing
global_route -start_incremental
remove_fillers
repair_design
repair_timing -setup -setup_margin 20 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10
legalize
global_route -end_incremental

# Count the added cells by class
set classes [dict create function 0 registers 0 clock 0 repair 0]
set added_names {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells $inst] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    lappend added_names [string map {\\ {}} [$inst getName]]
    if {$inst eq $penalty_gate || $inst eq $penalty_clock_buffer} {
        dict incr classes clock
    } elseif {[lsearch -exact $new_registers $inst] >= 0} {
        dict incr classes registers
    } elseif {[lsearch -exact $new_cells $inst] >= 0} {
        dict incr classes function
    } else {
        dict incr classes repair
    }
}
set file [open $::env(ECO_DIR)/added_cells.txt w]
puts $file [join [lsort $added_names] \n]
close $file
note "[llength $added_names] cells added: [dict get $classes function] of penalty logic,\
    [dict get $classes registers] scan registers, [dict get $classes clock] clock gate and buffer,\
    [dict get $classes repair] repair buffers; the chains take the new registers with no added cell"

# Release the start cells and nets
foreach inst [dict keys $start_cells] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Check the supply pins of every cell
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "$open_supplies supply pins are on no net"
}

# Route the changed nets
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DIR)/drc.rpt

# Time the change on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
note [format "stage 1 setup slack after the change: %.1f ps (slow corner, extracted wires)" [stage_one_slack]]
note [format "block setup %.1f ps, hold %.1f ps after the change" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -group_path_count 5 -format end -digits 1
report_checks -group_path_count 5 -format end -digits 1 -path_delay min
report_checks -through [get_pins -of_objects [get_cells $prefix*]] -digits 1 -format full_clock_expanded
report_checks -through [get_pins -of_objects [get_cells $prefix*]] -digits 1 -path_delay min

write_db $::env(OUTPUT_ODB)
close $report
