# Hold slack at the fast corner by threshold voltage
# Reads the routed DEF with its parasitics and the project's functional constraints, takes the worst hold
# path to each of up to PATHS endpoints, and sorts the paths by whether a data cell on them is SLVT. Each
# class gets its count and worst slack. Writes HOLD_BY_VT: PASS only when every path was classified.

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

set limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "hold by vt: FAIL no hold path found"
    exit 1
}
set classes [dict create LVT {0 {}} SLVT {0 {}} macro {0 {}}]
foreach path $paths {
    set slack [get_property $path slack]
    set class LVT
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[string match fakeram* $master]} {
            if {$class eq "LVT"} {
                set class macro
            }
        } elseif {[string match *_SL $master]} {
            set class SLVT
        }
    }
    lassign [dict get $classes $class] count worst
    incr count
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    dict set classes $class [list $count $worst]
}
puts "hold by vt: worst hold path to each of [llength $paths] endpoints, fast corner"
dict for {class figures} $classes {
    lassign $figures count worst
    if {$count > 0} {
        puts [format "hold by vt: %-6s %6d paths, worst slack %.1f ps" $class $count $worst]
    } else {
        puts [format "hold by vt: %-6s %6d paths" $class $count]
    }
}
puts "hold by vt: PASS"
