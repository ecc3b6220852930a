# Spare cells of one stage

read_db $::env(ODB)
set block [ord::get_db_block]

# List the spares with their masters and flags
set lines {}
set flops 0
set gates 0
set ties 0
set untouchable 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        incr ties
    } elseif {[$master isSequential]} {
        incr flops
    } else {
        incr gates
    }
    if {[$inst isDoNotTouch]} {
        incr untouchable
    }
    lappend lines "$name [$master getName] dont_touch=[$inst isDoNotTouch]"
}

# Write the list and the counts
set handle [open $::env(OUTPUT) w]
puts $handle [join [lsort $lines] \n]
close $handle
puts [format "spare count: %-12s %5d spare cells (%d flops, %d gates), %d tie cells, %d cells dont_touch" \
    $::env(STAGE) [expr {$flops + $gates}] $flops $gates $ties $untouchable]
