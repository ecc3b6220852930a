# Blank penalty logic, synthesized alone

# Core clock, as a virtual clock
# The logic holds no register, so its inputs and outputs are timed against the registers that it joins.
create_clock -name clk -period 909
set_max_transition 80 [current_design]

# Register outputs of the logit unit's inputs
# Requantizer results reach the logit unit about 200 ps after the clock edge on release 1.1's layout, and
# the budget keeps some 50 ps more for the wires to the new cells.
set_input_delay 250 -clock clk [get_ports {value_0[*] value_1[*] quad_0_write cfg_penalty_q_n[*]}]

# Present next-state nets of stage 1
# The stage-1 compare leaves its select about 640 ps after the clock edge. Only one select follows it,
# so it is given as less here, which keeps the budget of the new paths.
set_input_delay 500 -clock clk [get_ports {low_offset_d low_value_d[*]}]

# Fabric registers and ports
set_input_delay 300 -clock clk [get_ports {addr_q_n[*] size_ok_q_n write_q_n state_q_n[*] hresp_q_n hreadyout_q_n}]
set_input_delay 300 -clock clk [get_ports {status_* core_reset_q_n notice_* hresetn hwdata[*] penalty_q_n[*]}]
set_input_delay 500 -clock clk [get_ports {state_d[*] hresp_d hreadyout_d hrdata_d[*] hrdata_enable}]
set_input_delay 250 -clock clk [get_ports {rst_q_n config_q_n[*]}]

# Register inputs
# The estimate of synthesis read about two thirds of the delay that the routed layout gave, so the outputs
# are due early.
set_output_delay 330 -clock clk [all_outputs]
