# Synthesis of ascoli_rnnt

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 8

# Read the slow corner, LVT then SLVT, macros last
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

# Keep to cells with a scan twin
# Every flop must become an SDFH after the floorplan, so DFFHQx4 (no twin), negative-edge, reset and latch
# cells are barred. The layout bars the fractional-drive cells too, so synthesis does the same. SLVT flops
# and clock gates are barred as well, so that the registers' hold and the clock tree's latency stay those
# of LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* DFF*_SL ICG*_SL}

# Keep registers as written
# The stall copies and the operand copies are equal from reset on and would be joined otherwise.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ascoli_rnnt {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/ascoli_rnnt.v
