# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the tester shifts with the reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# core reset held inactive by the tester during shift
set_case_analysis 1 [get_ports rst_n]
# host reset held inactive by the tester during shift
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pose_valid pose_last pose_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets, and a slew limit
# can be set only on the design, ports and clocks, so they are held to this design-wide one
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# core ports and chains 0 to 6
set core_edge [at_mean_arrival clk]
set core_in [get_ports {edge_valid edge_first edge_flags[*] pose_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {edge_ready pose_valid pose_last pose_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_in
set_input_delay {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

# host ports and chain 7
set host_edge [at_mean_arrival hclk]
set host_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set host_out [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]
set_input_delay {*}$host_edge -max 10.0 $host_in
set_input_delay {*}$host_edge -min 0.0 $host_in
set_output_delay {*}$host_edge -max 10.0 $host_out
set_output_delay {*}$host_edge -min 0.0 $host_out

# scan enable, timed against clk alone
# the tester's scan_en follows clk, whose tree is about 2 ns deeper than hclk's, so an hclk
# delay would break hold at every clk register, and hclk registers take it as a clk path
set_input_delay {*}$core_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# host crossing
set slave_hold [get_cells {u_ahb.req_q* u_ahb.write_q* u_ahb.addr_q* u_ahb.wdata_q*}]
set core_take [get_cells {u_cdc.u_req_sync.stage1* u_cdc.write_q* u_cdc.addr_q* u_cdc.wdata_q*}]
set core_hold [get_cells {u_cdc.ack_q* u_cdc.drained* u_cdc.rdata_q* u_cdc.error_q*}]
set core_down [get_cells {u_cdc.down_flag*}]
set host_down [get_cells {u_cdc.u_down_sync.stage2*}]

# the request enters the core through a two-flop synchronizer and the slave holds address, write
# data and write flag stable while it is up, so each of these needs only to arrive within 10 ns
set_max_delay 10.0 -ignore_clock_latency -from $slave_hold -to $core_take
# same paths as above, since held data and a synchronizer input have no hold requirement across clocks
set_false_path -hold -from $slave_hold -to $core_take

# the acknowledge and the drained flag enter hclk through synchronizers, and the read data and error
# flag are held in the core until the request falls, so the slave samples them only after the acknowledge
set_max_delay 10.0 -ignore_clock_latency -from $core_hold -to [all_registers -clock hclk]
# same paths as above, since held data and synchronizer inputs have no hold requirement across clocks
set_false_path -hold -from $core_hold -to [all_registers -clock hclk]

# the core-down flag and its echo cross once each way through two-flop synchronizers
set_max_delay 10.0 -ignore_clock_latency -from $core_down -to [get_cells {u_cdc.u_down_sync.stage1*}]
# same path as above, since a synchronizer input has no hold requirement across clocks
set_false_path -hold -from $core_down -to [get_cells {u_cdc.u_down_sync.stage1*}]
# the echo of the flag back into the core, also through a synchronizer
set_max_delay 10.0 -ignore_clock_latency -from $host_down -to [get_cells {u_cdc.u_echo_sync.stage1*}]
# same path as above, since a synchronizer input has no hold requirement across clocks
set_false_path -hold -from $host_down -to [get_cells {u_cdc.u_echo_sync.stage1*}]
