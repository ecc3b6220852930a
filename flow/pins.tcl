# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

proc macro_box {master_name} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set bbox [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set this [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {$value / double($dbu)}}]
            if {$box eq {}} {
                set box $this
            } else {
                lassign $box x0 y0 x1 y1
                lassign $this a0 b0 a1 b1
                set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
        }
    }
    return $box
}

# Keep the west pins off the frame buffer
set margin 5.0
set die_top [expr {[$die yMax] / double($dbu)}]
lassign [macro_box fakeram7_64x256] frame_left frame_bottom frame_right frame_top
set west_from [expr {$frame_top + $margin}]

# Encoder stream across the middle of the west edge
# The NPU abuts here, so the pins are fixed in bit order at an even pitch, with the handshake in the
# middle. The span is centred on the edge and starts above the frame buffer.
set west_to [expr {$die_top - $west_from}]
set encoder_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend encoder_pins "enc_data\[$bit\]"
}
lappend encoder_pins enc_valid enc_ready enc_first enc_last
for {set bit 128} {$bit < 256} {incr bit} {
    lappend encoder_pins "enc_data\[$bit\]"
}
set pitch [expr {($west_to - $west_from) / ([llength $encoder_pins] - 1)}]
for {set index 0} {$index < [llength $encoder_pins]} {incr index} {
    set y [format %.3f [expr {$west_from + $index * $pitch}]]
    place_pin -pin_name [lindex $encoder_pins $index] -layer $::env(IO_PLACER_H) -location [list 0 $y] \
        -force_to_die_boundary
}

# North and south pins as released
# A parent puts a later release where release 1.0 stood, so the symbol stream, the AHB-Lite port, the clocks,
# the resets and scan keep the places that release 1.0's layout gave them on the north and south edges. They
# are read from release 1.0's abstract.
set reference_path $::env(PROJECT_ROOT)/views/release-1.0/ascoli_rnnt.lef
set reference [open $reference_path]
set shapes [dict create]
set pin ""
while {[gets $reference line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set layer ""
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne "" && ![dict exists $shapes $pin]} {
                dict set shapes $pin [list $layer {*}[lrange $words 1 4]]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $reference

set placed 0
foreach name [ports_matching {sym_* ahb_* hclk hresetn clk rst_n scan_* test_mode}] {
    if {![dict exists $shapes $name]} {
        utl::error FLW 941 "$name has no pin in $reference_path"
    }
    lassign [dict get $shapes $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    incr placed
}
utl::info FLW 942 "placed $placed north and south pins as in $reference_path"
