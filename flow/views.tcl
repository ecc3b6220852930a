# Hand-off views of one corner

# Read the final layout and one corner's libraries
set corner $::env(CORNER_NAME)
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)

# Read the constraints as built and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Write the timing model
# The model holds the tree's own delay, so the clocks get no source latency here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ascoli_rnnt_$corner $::env(OUTPUT)/ascoli_rnnt_$corner.lib
puts "views: wrote ascoli_rnnt_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/ascoli_rnnt.lef
    puts "views: wrote ascoli_rnnt.lef"
}
