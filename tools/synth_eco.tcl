# Synthesis of the blank penalty logic

lassign $argv out_dir sdc_file verilog
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, LVT, as the block does
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Keep to the block's cells, without the full adder
# Ripple chains of FAx1 took about 60 ps a stage on the routed layout, half again the estimate.
set_dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* }
set_design_rules -same_polarity

read_rtl -top penalty_logic $verilog
read_sdc $sdc_file

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/penalty_logic.v
