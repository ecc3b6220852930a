# Routing layers of the spare tie nets

# Keep the tie nets on M2 to M4
# A metal-only change cuts and rewires them on those layers, so they must never climb above M4.
set tie_nets [get_nets -quiet spare_*_tie*]
if {[llength $tie_nets] > 0} {
    set_net_routing -layers M2-M4 $tie_nets
}
utl::info FLW 972 "spare tie nets held to M2-M4: [llength $tie_nets]"
