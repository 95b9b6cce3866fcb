# core clock
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# scan_en is held high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# input stream, west
set_input_delay {*}$outside -max 3.2 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# output streams, east
set_output_delay {*}$outside -max 3.6 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid[*] m_axis_tlast[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid[*] m_axis_tlast[*]}]
set_input_delay {*}$outside -max 3.2 [get_ports {m_axis_tready[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {m_axis_tready[*]}]

# reset
set_input_delay {*}$outside -max 3.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 3.2 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
