# Functional mode

# Times in ps, loads in fF

# Speed grade
# One layout serves two grades of the core clock, which differ only here: 1100 (0.909 ns, 27.3 ps of setup
# uncertainty) and 1250 (0.8 ns, 24 ps). The grade comes from CLOCK_GRADE, which the sign-off modes set as
# a variable and the flow as an environment variable. The port budgets are the same in both grades, since
# the neighbours' delays do not shrink with the block's period. A missing or unknown grade stops the read.
if {[info exists ::CLOCK_GRADE]} {
    set clock_grade $::CLOCK_GRADE
} elseif {[info exists ::env(CLOCK_GRADE)]} {
    set clock_grade $::env(CLOCK_GRADE)
} else {
    error "func.sdc: CLOCK_GRADE is not set (1100 or 1250)"
}
switch -- $clock_grade {
    1100 { set clk_period 909; set clk_setup_uncertainty 27.3 }
    1250 { set clk_period 800; set clk_setup_uncertainty 24 }
    default { error "func.sdc: unknown CLOCK_GRADE '$clock_grade' (1100 or 1250)" }
}
set hclk_period 2500

# Core and fabric clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built, time the clocks as laid out.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off
# Scan shift is timed in its own mode, so the scan enable and the test mode stay low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# A BUFx4 stands for the port cell of the neighbouring block on every input, clocks included.
# 5 fF is four cell inputs and a short wire across the abutment.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays are derated by 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Encoder stream, west edge
set encoder_inputs [get_ports {enc_valid enc_data[*] enc_first enc_last}]
set_input_delay {*}$core -max 365 $encoder_inputs
set_input_delay {*}$core -min 0 $encoder_inputs
set_output_delay {*}$core -max 365 [get_ports enc_ready]
set_output_delay {*}$core -min 0 [get_ports enc_ready]

# Symbol stream, north edge
set_input_delay {*}$core -max 500 [get_ports sym_ready]
set_input_delay {*}$core -min 0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*] sym_last}]
set_output_delay {*}$core -max 500 $symbol_outputs
set_output_delay {*}$core -min 0 $symbol_outputs

# AHB-Lite slave, north edge
# hresetn is released on an hclk edge by the system, so it is timed as an hclk input.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -max 1250 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -max 1250 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports, south edge
# Chains 0 to 6 shift on clk and chain 7 on hclk. They carry no data here, but the chain ends still drive scan_out.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asynchronous to clk and enters only the two-flop reset synchronizer. Its delay is bounded to one
# clk period so that an assertion reaches the first stage within the edge count that the reset needs, and
# the hold check is dropped because the synchronizer takes any arrival.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every crossing goes through a two-flop synchronizer, or carries data held stable until a synchronized
# request qualifies it. Bounding each path to one clk period keeps the data within the cycle that the
# handshake allows at either end. Hold does not apply between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
