# cru_part, memory BIST mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Scan is off in this mode, so the chains and the clock gates' test enables carry no data.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset and quarter
set control_inputs [get_ports {rst_n part_quarter[*]}]
set_input_delay {*}$outside -min 50 $control_inputs
set_input_delay {*}$outside -max 600 $control_inputs

# Commands
set command_inputs [get_ports {cmd_valid cmd_op[*] cmd_claims[*] cmd_round[*]}]
set_input_delay {*}$outside -min 50 $command_inputs
set_input_delay {*}$outside -max 600 $command_inputs
set_output_delay {*}$outside -min 50 [get_ports cmd_done]
set_output_delay {*}$outside -max 600 [get_ports cmd_done]

# Table words and descriptor elements
set write_inputs [get_ports {wr_valid wr_desc wr_claim[*] wr_addr[*] wr_data[*]}]
set_input_delay {*}$outside -min 50 $write_inputs
set_input_delay {*}$outside -max 600 $write_inputs
set_output_delay {*}$outside -min 50 [get_ports wr_ready]
set_output_delay {*}$outside -max 600 [get_ports wr_ready]

# Challenge and round sums
set challenge_inputs [get_ports {chal_valid chal_data[*]}]
set_input_delay {*}$outside -min 50 $challenge_inputs
set_input_delay {*}$outside -max 600 $challenge_inputs
set sum_outputs [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -min 50 $sum_outputs
set_output_delay {*}$outside -max 600 $sum_outputs

# Memory BIST. mbist_en is registered at the boundary like the other BIST inputs, so the mode
# shows only at the top, where the pin is held at 1.
set bist_inputs [get_ports {mbist_en mbist_valid mbist_we mbist_addr[*] mbist_data mbist_clear}]
set_input_delay {*}$outside -min 50 $bist_inputs
set_input_delay {*}$outside -max 600 $bist_inputs
set_output_delay {*}$outside -min 50 [get_ports {mbist_fail[*]}]
set_output_delay {*}$outside -max 600 [get_ports {mbist_fail[*]}]

# Scan ports, idle in this mode
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]

# Entry gate enable, timed at the clock pin because it reaches the gate ahead of the tree
set_input_delay -clock core_clk -min 50 [get_ports clk_en]
set_input_delay -clock core_clk -max 400 [get_ports clk_en]
