# Scan flop replacement

# Swap every flop for its scan twin
# DFFHQNxN becomes the LVT SDFHxN. The twin has the same D, CLK and QN and adds SE and SI, so the instance
# is made anew under its own name. SI stays open until the chains are stitched. The floorplan's timing
# repair runs before this swap without the layout's barred cells and moves some flops to SLVT, so the
# twin is taken from LVT whatever the flop's threshold.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_} $master_name -> drive]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 922 "replaced $swapped flops by scan flops"
