# Metal-only stage: route the change's temporary nets on M2 to M4, with every other net held
#
# Reads the cut DEF of flow/m1_stage.py prepare, in which each branch or rejoin is a temporary net and each
# new net has its pins and no wires. Every net that has wires is turned into special wiring first, so that the
# router sees it as a fixed obstacle and routes none of it again. Each temporary net gets a pin of the block on
# each of its landings (an M2 or M3 shape of the net that it joins). The router then routes only the new and
# temporary nets, on M2 to M4, and the DEF that it writes goes back to flow/m1_stage.py splice. The base's
# routing obstructions over the keep-out and the corridor, which its final DEF leaves out, are put back before
# routing, so that no new wire enters the keep-out below M5 or the corridor's layers.
#
# Environment: LEFS, CUT_DEF, BRANCHES (the Tcl list of prepare), OBSTRUCTIONS (the list that
# flow/m1_obstructions.tcl writes from the base's database), OUTPUT_DEF, DRC_REPORT, THREADS.

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(CUT_DEF)
source $::env(BRANCHES)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Hold a net's wires as special wiring of the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
        [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return 1
}

set routed {}
foreach entry $m1_branches { lappend routed [lindex $entry 0] }
lappend routed {*}$m1_new_nets
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} { continue }
  incr held [hold_net $net]
}
puts "m1 route: $held nets held as special wiring"

# A pin of the block on each landing of each temporary net
foreach entry $m1_branches {
  lassign $entry name boxes
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "m1 route: no net $name in the cut DEF" }
  set k 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set bterm [odb::dbBTerm_create $net "${name}_landing$k"]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr k
  }
}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "m1 route: no net $name in the cut DEF" }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} { error "m1 route: $name has wires already" }
}
puts "m1 route: [llength $m1_branches] temporary nets and [llength $m1_new_nets] new nets to route on M2 to M4"

# Put back the base's routing obstructions
set source [open $::env(OBSTRUCTIONS) r]
set listed [split [string trim [read $source]] \n]
close $source
if {[llength $listed] == 0} { error "m1 route: no routing obstruction in $::env(OBSTRUCTIONS)" }
foreach entry $listed {
  lassign $entry layer x0 y0 x1 y1
  set level [$tech findLayer $layer]
  if {$level eq "NULL"} { error "m1 route: no layer $layer in the technology" }
  odb::dbObstruction_create $block $level $x0 $y0 $x1 $y1
}
puts "m1 route: [llength [$block getObstructions]] routing obstructions of the base in place"

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(OUTPUT_DEF)
puts "m1 route: wrote $::env(OUTPUT_DEF)"
