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

# Keep pins off the macros
# North and south pins end short of the weight wall, and south pins start east of the frame buffer.
set margin 5.0
set die_top [expr {[$die yMax] / double($dbu)}]
lassign [macro_box fakeram7_64x256] frame_left frame_bottom frame_right frame_top
lassign [macro_box fakeram7_256x256] wall_left
set west_from [expr {$frame_top + $margin}]
set north_to [format %.2f [expr {$wall_left - $margin}]]
set south_from [format %.2f [expr {$frame_right + $margin}]]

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

# Symbol stream and AHB-Lite on the north edge
set_io_pin_constraint -pin_names [ports_matching {sym_* ahb_* hclk hresetn}] -region top:$margin-$north_to

# Clock, reset and scan on the south edge
set_io_pin_constraint -pin_names [ports_matching {clk rst_n scan_* test_mode}] -region bottom:$south_from-$north_to
