# Setup endpoints under a slack bound, by unit

# Read the routed layout
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
foreach library $::env(LIBS) {
    read_liberty $library
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Take the worst path to each endpoint under the bound
# An endpoint's unit is the first level of its instance name, or the port's name for an output. The kit's
# libraries give time in ps.
set bound $::env(BOUND_PS)
set paths [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
set units [dict create]
set worst ""
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set unit "port [regsub {\[.*} $name {}]"
    } else {
        set unit [lindex [split $name ./] 0]
    }
    dict incr units $unit
    if {$worst eq ""} {
        set worst [get_property $path slack]
    }
}
puts [format "setup by unit: %d endpoints under %.0f ps, worst %s ps" [llength $paths] $::env(BOUND_PS) $worst]
foreach unit [lsort [dict keys $units]] {
    puts [format "setup by unit: %-28s %5d" $unit [dict get $units $unit]]
}
