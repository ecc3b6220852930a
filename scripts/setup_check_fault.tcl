# Placement setup check on an open design clock pin

# Read the placed design
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Leave one design flop's clock pin open
set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]
        && [string match SDFH* [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    puts "setup check fault: FAIL, no design flop found"
    exit 1
}
set pin [$victim findITerm CLK]
$pin disconnect
puts "setup check fault: left [$victim getName]/CLK open"

# Run the placement hook's checks
# They must stop, and the error line in the log must name the open pin as the one extra unclocked pin.
file mkdir $::env(REPORTS_DIR)
set failed [catch {source $::env(PROJECT_ROOT)/flow/report_place.tcl} message]
flush stdout
set handle [open $::env(LOG) r]
set log [read $handle]
close $handle
set wanted "1 extra ([string map {\\ {}} [$victim getName]]/CLK)"
set named 0
foreach line [split $log \n] {
    if {[string match {\[ERROR FLW-0941\]*} $line] && [string first $wanted $line] >= 0} {
        set named 1
    }
}
if {$failed && $named} {
    puts "setup check fault: PASS, the hook stopped with FLW-0941 and named [$victim getName]/CLK"
    exit 0
}
puts "setup check fault: FAIL, the hook did not stop on the open clock pin (error: $failed, pin named: $named)"
exit 1
