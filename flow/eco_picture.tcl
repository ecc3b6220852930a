# Layout picture of the change

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# Highlight the cells that the change added
# The new registers keep the RTL's names and the rest carry the change's prefix, and all of them are
# listed in the change's report.
set file [open $::env(CELLS) r]
set names [split [string trim [read $file]] \n]
close $file
set found 0
foreach name $names {
    if {[select -type Inst -name $name -highlight 0] > 0} {
        incr found
    }
}
puts "eco picture: $found of [llength $names] added cells highlighted"

# Show cells and macros dimmed, without wires and the grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
