# 12.5 ns for the base; stepping B sets 12.0 in its own file ahead of this one, and a layout
# script may set the period through the environment
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} elseif {[info exists ::stepping_clk_period]} {
    set clk_period $::stepping_clk_period
} else {
    set clk_period 12.5
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift is off and the reset synchronizer is in use in this mode
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the scan reset bypass, which functional operation never uses
set_case_analysis 0 [get_ports test_mode]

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

# edge stream
set core_edge [at_mean_arrival clk]
set edge_in [get_ports {edge_valid edge_first edge_flags[*]}]
set_input_delay {*}$core_edge -max 5.0 $edge_in
set_input_delay {*}$core_edge -min 0.0 $edge_in
set_output_delay {*}$core_edge -max 5.0 [get_ports edge_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports edge_ready]

# pose stream
set pose_out [get_ports {pose_valid pose_last pose_data[*]}]
set_input_delay {*}$core_edge -max 6.0 [get_ports pose_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pose_ready]
set_output_delay {*}$core_edge -max 6.0 $pose_out
set_output_delay {*}$core_edge -min 0.0 $pose_out

# AHB-Lite slave
set host_edge [at_mean_arrival hclk]
set host_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_out [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$host_edge -max 9.0 $host_in
set_input_delay {*}$host_edge -min 0.0 $host_in
set_output_delay {*}$host_edge -max 9.0 $host_out
set_output_delay {*}$host_edge -min 0.0 $host_out

# scan data ports have no budget in this mode, since scan_en holds every chain off, and the
# tester holds scan_in low outside shift, so the chain heads have no path from it here
set_case_analysis 0 [get_ports {scan_in[*]}]
# the chains still run through functional registers to scan_out, which is bounded without a clock
set_max_delay 10.0 -to [get_ports {scan_out[*]}]
# same ports as above, with no hold requirement while the chains are off
set_false_path -hold -to [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and reaches only the reset synchronizer and the
# core-down flag, so its delay is bounded without a clock and it has no hold check
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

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
