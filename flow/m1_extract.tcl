# Parasitics of the change's layout

# Read the libraries of both corners, then the layout
# Without the libraries the extractor cuts the wires into other pieces (1,261,093 against 911,763 on the base)
# and returns other resistances than the final stage, which reads them. With both corners read as there, the
# base's own database gives its final SPEF again byte for byte.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ODB)
puts "m1 extract: read $::env(ODB)"

# Set the layer resistances of the final stage
source [file join [file dirname [info script]] parasitics.tcl]

# Extract with the first model of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the parasitics
write_spef $::env(SPEF)
puts "m1 extract: wrote $::env(SPEF)"
