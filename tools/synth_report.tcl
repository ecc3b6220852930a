# Synthesis grouped by unit

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# Read the libraries as synth.tcl does
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Keep the settings of synth.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* DFF*_SL ICG*_SL}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module
# With -across the logic is optimized over the module borders as in the flat run, and the cells are
# only then put into the modules, so the netlist matches the main one. Plain -all or a named table
# module gives hard borders and another netlist (77,587 cells with the four table modules kept).
set_keep_hierarchy -all -across

read_rtl -top ascoli_rnnt {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# Write the reports and the netlist with module paths
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/ascoli_rnnt_units.v
