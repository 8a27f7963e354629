# floor_value next state alone, times in ps and loads in fF as in the kit's Liberty

# The logic sits between registers of the routed block, so a virtual clock of the block's period
# stands for them. The output delay leaves about 100 ps of the block's budget to the wires of a
# patch that is placed among fixed cells and routed last. With 280 ps the routed patch kept 105 ps
# of setup slack at SS, with 250 ps only 37 ps, and 350 ps gave 142 ps for 173 more SLVT cells.
create_clock -name clk -period 1000

# SRAM read data arrives about 240 ps after the clock at SS, and the configuration registers'
# outputs cross half the die.
set_input_delay -clock clk 240 [get_ports {diagonal[*]}]
set_input_delay -clock clk 320 [get_ports {cfg_loading_n[*] cfg_floor_n[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# floor_value D pins
set_output_delay -clock clk 280 [all_outputs]
set_load 2 [all_outputs]
