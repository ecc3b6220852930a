# Metal-only stage: the router's check over the whole changed die, and the change's database and netlist
#
# Reads the spliced DEF of flow/m1_stage.py, runs the detailed router's design-rule check over the whole die,
# and writes the check's report, the database and the netlist. The spares that the change did not use keep
# their dont_touch; the used ones have it cleared, and both lists are written.
#
# Environment: LEFS, DEF, SPARES (the Tcl list of prepare), DRC_REPORT, OUTPUT_ODB, OUTPUT_VERILOG,
# SPARE_LIST, THREADS.

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
source $::env(SPARES)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# dont_touch: on every spare gate and tie that the change did not use, as in the base, and on none it used
set kept 0
set cleared {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} { continue }
  if {[lsearch -exact $m1_spares $name] >= 0} {
    $inst setDoNotTouch 0
    lappend cleared $name
  } elseif {![string match *_ff* $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {[llength $cleared] != [llength $m1_spares]} {
  error "m1 check: [llength $cleared] of [llength $m1_spares] used spares found"
}
set out [open $::env(SPARE_LIST) w]
puts $out "# Spares that metal change 1 uses (dont_touch cleared): [llength $cleared]"
foreach name [lsort $cleared] { puts $out $name }
close $out
puts "m1 check: dont_touch cleared on [llength $cleared] used spares, kept on $kept unused spare gates and ties"

drt::check_drc -output_file $::env(DRC_REPORT)
set count 0
set report [open $::env(DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr count }
}
close $report
puts "m1 check: the router's check over the whole die: $count violations"
write_db $::env(OUTPUT_ODB)

# Netlist without the cells that have no signal pin (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_VERILOG)
if {$count != 0} { error "m1 check: $count violations over the changed die" }
