# Spare group removal

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the west face of the weight macro wall
set wall_west 1e9
set wall_bottom 1e9
set wall_top -1e9
set weights 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    set wall_west [expr {min($wall_west, [$box xMin] / double($dbu))}]
    set wall_bottom [expr {min($wall_bottom, [$box yMin] / double($dbu))}]
    set wall_top [expr {max($wall_top, [$box yMax] / double($dbu))}]
    incr weights
}
if {$weights != 8} {
    utl::error FLW 991 "remove spare group: $weights weight macros, 8 expected"
}

# Find each group's centre, tie cells left out
set sums [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    dict lappend members $group $inst
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend sums $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[dict size $sums] == 0} {
    utl::error FLW 992 "remove spare group: no spare groups in $::env(DEF)"
}

# Pick the group nearest to the west face
set chosen none
set chosen_distance 1e9
dict for {group points} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [expr {abs($x - $wall_west) + max($wall_bottom - $y, $y - $wall_top, 0)}]
    if {$distance < $chosen_distance} {
        set chosen $group
        set chosen_distance $distance
        set chosen_point [list $x $y]
    }
}
puts [format "removing %s at %.2f %.2f, %.2f um from the weight wall's west face (x %.2f um, y %.2f to %.2f um)" \
    $chosen {*}$chosen_point $chosen_distance $wall_west $wall_bottom $wall_top]

# Remove its cells and tie nets
set cells 0
foreach inst [dict get $members $chosen] {
    odb::dbInst_destroy $inst
    incr cells
}
set nets 0
foreach net [$block getNets] {
    if {[string match ${chosen}_tie* [$net getName]]} {
        odb::dbNet_destroy $net
        incr nets
    }
}
puts "removed $chosen: $cells instances and $nets tie nets"
write_def $::env(OUT)
