# scan shift mode: 100 MHz, times in ps and loads in fF as in the kit's Liberty

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has one typical view for every corner, so its own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
# Every input is driven by a BUFx2 of the neighbouring block, and every output sees about 4 fF (a BUFx4 input and 20 um of wire).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# south edge: scan data, half the shift period on each side
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# south edge: scan enable
# scan_en is timed rather than held, so that its buffer tree, the scan muxes and the test enables of
# the clock gates are checked for the shift and for the capture after it. A tester at 100 MHz changes
# it on the same timing as the scan data, no earlier than the clock edge and by the middle of the cycle.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# stream ports keep their functional budgets
set stream_in [get_ports {s_axis_tdata[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 450 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 650 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 650 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# south edge: reset
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n asserts asynchronously at the two synchronizer flops and is released through them.
# Its path to their set pins is bounded to half a functional period instead of a clocked check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]

# The synchronizer takes the release at any time, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
