# Block timing under its plain constraints, in the layout tool

set here [file dirname [info script]]
source $here/../../flow/port_timing.tcl
set corner $::env(CORNER_NAME)

# Read the routed block, its parasitics and its plain constraints
foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(BLOCK_SDC)
read_spef $::env(SPEF)

# Time the ports as the view was written
write_port_timing $::env(WORK)/block_$corner.tsv
puts "trial block: wrote $::env(WORK)/block_$corner.tsv"
