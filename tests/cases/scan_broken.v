// written by tests/cases/make_scan_broken.py
// chain 1: SCD of chain1_flop3 tied low, so the chain ends at chain1_flop2
// chain 3: SCE of chain3_flop2 tied low, so that flip-flop loads its D input
// chain 5: RESET_B of chain5_flop1 tied low, so that flip-flop stays 0
// chain 6: its clock gate has a test enable tied low, so the chain is never clocked
module kedge_pte (clk, rst_n, hclk, hresetn, edge_valid, edge_ready, edge_first, edge_flags, pose_valid, pose_ready, pose_last, pose_data, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hrdata, hresp, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input hclk;
 input hresetn;
 input edge_valid;
 output edge_ready;
 input edge_first;
 input [7:0] edge_flags;
 output pose_valid;
 input pose_ready;
 output pose_last;
 output [31:0] pose_data;
 input hsel;
 input [12:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output [31:0] hrdata;
 output hresp;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire one;
 wire zero;
 wire scan_enable;
 wire core_reset_n;
 wire core_clk;
 wire gated_clk;
 wire stopped_clk;
 wire chain0_flop0_q;
 wire chain0_flop0_d;
 wire chain0_flop1_q;
 wire chain0_flop1_d;
 wire chain0_flop2_q;
 wire chain0_flop2_d;
 wire chain0_flop3_q;
 wire chain0_flop3_d;
 wire chain0_flop4_q;
 wire chain0_flop4_d;
 wire chain0_flop5_q;
 wire chain0_flop5_d;
 wire chain1_flop0_q;
 wire chain1_flop0_d;
 wire chain1_flop1_q;
 wire chain1_flop1_d;
 wire chain1_flop2_q;
 wire chain1_flop2_d;
 wire chain1_flop3_q;
 wire chain1_flop3_d;
 wire chain1_flop4_q;
 wire chain1_flop4_d;
 wire chain1_flop5_q;
 wire chain1_flop5_d;
 wire chain1_flop6_q;
 wire chain1_flop6_d;
 wire chain2_flop0_q;
 wire chain2_flop0_d;
 wire chain2_flop1_q;
 wire chain2_flop1_d;
 wire chain2_flop2_q;
 wire chain2_flop2_d;
 wire chain2_flop2_link;
 wire chain2_flop3_q;
 wire chain2_flop3_d;
 wire chain2_flop4_q;
 wire chain2_flop4_d;
 wire chain2_flop5_q;
 wire chain2_flop5_d;
 wire chain2_flop6_q;
 wire chain2_flop6_d;
 wire chain2_flop7_q;
 wire chain2_flop7_d;
 wire chain3_flop0_q;
 wire chain3_flop0_d;
 wire chain3_flop1_q;
 wire chain3_flop1_d;
 wire chain3_flop2_q;
 wire chain3_flop2_d;
 wire chain3_flop3_q;
 wire chain3_flop3_d;
 wire chain3_flop4_q;
 wire chain3_flop4_d;
 wire chain3_flop5_q;
 wire chain3_flop5_d;
 wire chain3_flop6_q;
 wire chain3_flop6_d;
 wire chain3_flop7_q;
 wire chain3_flop7_d;
 wire chain3_flop8_q;
 wire chain3_flop8_d;
 wire chain4_flop0_q;
 wire chain4_flop0_d;
 wire chain4_flop1_q;
 wire chain4_flop1_d;
 wire chain4_flop2_q;
 wire chain4_flop2_d;
 wire chain4_flop2_link;
 wire chain4_flop3_q;
 wire chain4_flop3_d;
 wire chain4_flop4_q;
 wire chain4_flop4_d;
 wire chain4_flop5_q;
 wire chain4_flop5_d;
 wire chain4_flop6_q;
 wire chain4_flop6_d;
 wire chain4_flop7_q;
 wire chain4_flop7_d;
 wire chain4_flop8_q;
 wire chain4_flop8_d;
 wire chain4_flop9_q;
 wire chain4_flop9_d;
 wire chain5_flop0_q;
 wire chain5_flop0_d;
 wire chain5_flop1_q;
 wire chain5_flop1_d;
 wire chain5_flop2_q;
 wire chain5_flop2_d;
 wire chain5_flop3_q;
 wire chain5_flop3_d;
 wire chain5_flop4_q;
 wire chain5_flop4_d;
 wire chain5_flop5_q;
 wire chain5_flop5_d;
 wire chain5_flop6_q;
 wire chain5_flop6_d;
 wire chain5_flop7_q;
 wire chain5_flop7_d;
 wire chain5_flop8_q;
 wire chain5_flop8_d;
 wire chain5_flop9_q;
 wire chain5_flop9_d;
 wire chain5_flop10_q;
 wire chain5_flop10_d;
 wire chain6_flop0_q;
 wire chain6_flop0_d;
 wire chain6_flop1_q;
 wire chain6_flop1_d;
 wire chain6_flop2_q;
 wire chain6_flop2_d;
 wire chain6_flop3_q;
 wire chain6_flop3_d;
 wire chain6_flop4_q;
 wire chain6_flop4_d;
 wire chain6_flop5_q;
 wire chain6_flop5_d;
 wire chain6_flop6_q;
 wire chain6_flop6_d;
 wire chain6_flop7_q;
 wire chain6_flop7_d;
 wire chain6_flop8_q;
 wire chain6_flop8_d;
 wire chain6_flop9_q;
 wire chain6_flop9_d;
 wire chain6_flop10_q;
 wire chain6_flop10_d;
 wire chain6_flop11_q;
 wire chain6_flop11_d;
 wire chain7_flop0_q;
 wire chain7_flop0_d;
 wire chain7_flop1_q;
 wire chain7_flop1_d;
 wire chain7_flop2_q;
 wire chain7_flop2_d;
 wire chain7_flop3_q;
 wire chain7_flop3_d;
 wire chain7_flop4_q;
 wire chain7_flop4_d;
 wire chain7_flop5_q;
 wire chain7_flop5_d;
 wire chain7_flop6_q;
 wire chain7_flop6_d;
 wire chain7_flop7_q;
 wire chain7_flop7_d;
 wire chain7_flop8_q;
 wire chain7_flop8_d;
 wire chain7_flop9_q;
 wire chain7_flop9_d;
 wire chain7_flop10_q;
 wire chain7_flop10_d;
 wire chain7_flop11_q;
 wire chain7_flop11_d;
 wire chain7_flop12_q;
 wire chain7_flop12_d;

 sky130_fd_sc_hd__conb_1 tie (.HI(one),
    .LO(zero));
 sky130_fd_sc_hd__buf_4 scan_enable_buffer (.A(scan_en),
    .X(scan_enable));
 sky130_fd_sc_hd__mux2_1 reset_bypass (.A0(zero),
    .A1(rst_n),
    .S(test_mode),
    .X(core_reset_n));
 sky130_fd_sc_hd__clkbuf_4 clock_buffer (.A(clk),
    .X(core_clk));
 sky130_fd_sc_hd__sdlclkp_4 clock_gate (.CLK(clk),
    .GATE(zero),
    .SCE(scan_enable),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__sdlclkp_4 stopped_gate (.CLK(clk),
    .GATE(zero),
    .SCE(zero),
    .GCLK(stopped_clk));
 sky130_fd_sc_hd__inv_1 chain0_flop0_toggle (.A(chain0_flop0_q),
    .Y(chain0_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.CLK(core_clk),
    .D(chain0_flop0_d),
    .SCD(scan_in[0]),
    .SCE(scan_enable),
    .Q(chain0_flop0_q));
 sky130_fd_sc_hd__inv_1 chain0_flop1_toggle (.A(chain0_flop1_q),
    .Y(chain0_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain0_flop1 (.CLK(core_clk),
    .D(chain0_flop1_d),
    .SCD(chain0_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain0_flop1_q));
 sky130_fd_sc_hd__inv_1 chain0_flop2_toggle (.A(chain0_flop2_q),
    .Y(chain0_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain0_flop2 (.CLK(core_clk),
    .D(chain0_flop2_d),
    .SCD(chain0_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain0_flop2_q));
 sky130_fd_sc_hd__inv_1 chain0_flop3_toggle (.A(chain0_flop3_q),
    .Y(chain0_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop3 (.CLK(core_clk),
    .D(chain0_flop3_d),
    .SCD(chain0_flop2_q),
    .SCE(scan_enable),
    .Q(chain0_flop3_q));
 sky130_fd_sc_hd__inv_1 chain0_flop4_toggle (.A(chain0_flop4_q),
    .Y(chain0_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain0_flop4 (.CLK(core_clk),
    .D(chain0_flop4_d),
    .SCD(chain0_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain0_flop4_q));
 sky130_fd_sc_hd__inv_1 chain0_flop5_toggle (.A(chain0_flop5_q),
    .Y(chain0_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain0_flop5 (.CLK(core_clk),
    .D(chain0_flop5_d),
    .SCD(chain0_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain0_flop5_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(chain0_flop5_q),
    .X(scan_out[0]));
 sky130_fd_sc_hd__inv_1 chain1_flop0_toggle (.A(chain1_flop0_q),
    .Y(chain1_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.CLK(core_clk),
    .D(chain1_flop0_d),
    .SCD(scan_in[1]),
    .SCE(scan_enable),
    .Q(chain1_flop0_q));
 sky130_fd_sc_hd__inv_1 chain1_flop1_toggle (.A(chain1_flop1_q),
    .Y(chain1_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain1_flop1 (.CLK(core_clk),
    .D(chain1_flop1_d),
    .SCD(chain1_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain1_flop1_q));
 sky130_fd_sc_hd__inv_1 chain1_flop2_toggle (.A(chain1_flop2_q),
    .Y(chain1_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain1_flop2 (.CLK(core_clk),
    .D(chain1_flop2_d),
    .SCD(chain1_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain1_flop2_q));
 sky130_fd_sc_hd__inv_1 chain1_flop3_toggle (.A(chain1_flop3_q),
    .Y(chain1_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop3 (.CLK(core_clk),
    .D(chain1_flop3_d),
    .SCD(zero),
    .SCE(scan_enable),
    .Q(chain1_flop3_q));
 sky130_fd_sc_hd__inv_1 chain1_flop4_toggle (.A(chain1_flop4_q),
    .Y(chain1_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain1_flop4 (.CLK(core_clk),
    .D(chain1_flop4_d),
    .SCD(chain1_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain1_flop4_q));
 sky130_fd_sc_hd__inv_1 chain1_flop5_toggle (.A(chain1_flop5_q),
    .Y(chain1_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain1_flop5 (.CLK(core_clk),
    .D(chain1_flop5_d),
    .SCD(chain1_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain1_flop5_q));
 sky130_fd_sc_hd__inv_1 chain1_flop6_toggle (.A(chain1_flop6_q),
    .Y(chain1_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop6 (.CLK(core_clk),
    .D(chain1_flop6_d),
    .SCD(chain1_flop5_q),
    .SCE(scan_enable),
    .Q(chain1_flop6_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(chain1_flop6_q),
    .X(scan_out[1]));
 sky130_fd_sc_hd__inv_1 chain2_flop0_toggle (.A(chain2_flop0_q),
    .Y(chain2_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.CLK(core_clk),
    .D(chain2_flop0_d),
    .SCD(scan_in[2]),
    .SCE(scan_enable),
    .Q(chain2_flop0_q));
 sky130_fd_sc_hd__inv_1 chain2_flop1_toggle (.A(chain2_flop1_q),
    .Y(chain2_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop1 (.CLK(core_clk),
    .D(chain2_flop1_d),
    .SCD(chain2_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain2_flop1_q));
 sky130_fd_sc_hd__inv_1 chain2_flop2_toggle (.A(chain2_flop2_q),
    .Y(chain2_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain2_flop2 (.CLK(core_clk),
    .D(chain2_flop2_d),
    .SCD(chain2_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain2_flop2_q));
 sky130_fd_sc_hd__buf_1 chain2_flop2_link_cell (.A(chain2_flop2_q),
    .X(chain2_flop2_link));
 sky130_fd_sc_hd__inv_1 chain2_flop3_toggle (.A(chain2_flop3_q),
    .Y(chain2_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop3 (.CLK(core_clk),
    .D(chain2_flop3_d),
    .SCD(chain2_flop2_link),
    .SCE(scan_enable),
    .Q(chain2_flop3_q));
 sky130_fd_sc_hd__inv_1 chain2_flop4_toggle (.A(chain2_flop4_q),
    .Y(chain2_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop4 (.CLK(core_clk),
    .D(chain2_flop4_d),
    .SCD(chain2_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain2_flop4_q));
 sky130_fd_sc_hd__inv_1 chain2_flop5_toggle (.A(chain2_flop5_q),
    .Y(chain2_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain2_flop5 (.CLK(core_clk),
    .D(chain2_flop5_d),
    .SCD(chain2_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain2_flop5_q));
 sky130_fd_sc_hd__inv_1 chain2_flop6_toggle (.A(chain2_flop6_q),
    .Y(chain2_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop6 (.CLK(core_clk),
    .D(chain2_flop6_d),
    .SCD(chain2_flop5_q),
    .SCE(scan_enable),
    .Q(chain2_flop6_q));
 sky130_fd_sc_hd__inv_1 chain2_flop7_toggle (.A(chain2_flop7_q),
    .Y(chain2_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop7 (.CLK(core_clk),
    .D(chain2_flop7_d),
    .SCD(chain2_flop6_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain2_flop7_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (.A(chain2_flop7_q),
    .X(scan_out[2]));
 sky130_fd_sc_hd__inv_1 chain3_flop0_toggle (.A(chain3_flop0_q),
    .Y(chain3_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.CLK(core_clk),
    .D(chain3_flop0_d),
    .SCD(scan_in[3]),
    .SCE(scan_enable),
    .Q(chain3_flop0_q));
 sky130_fd_sc_hd__inv_1 chain3_flop1_toggle (.A(chain3_flop1_q),
    .Y(chain3_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop1 (.CLK(core_clk),
    .D(chain3_flop1_d),
    .SCD(chain3_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain3_flop1_q));
 sky130_fd_sc_hd__inv_1 chain3_flop2_toggle (.A(chain3_flop2_q),
    .Y(chain3_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain3_flop2 (.CLK(core_clk),
    .D(chain3_flop2_d),
    .SCD(chain3_flop1_q),
    .SCE(zero),
    .SET_B(core_reset_n),
    .Q(chain3_flop2_q));
 sky130_fd_sc_hd__inv_1 chain3_flop3_toggle (.A(chain3_flop3_q),
    .Y(chain3_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop3 (.CLK(core_clk),
    .D(chain3_flop3_d),
    .SCD(chain3_flop2_q),
    .SCE(scan_enable),
    .Q(chain3_flop3_q));
 sky130_fd_sc_hd__inv_1 chain3_flop4_toggle (.A(chain3_flop4_q),
    .Y(chain3_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop4 (.CLK(core_clk),
    .D(chain3_flop4_d),
    .SCD(chain3_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain3_flop4_q));
 sky130_fd_sc_hd__inv_1 chain3_flop5_toggle (.A(chain3_flop5_q),
    .Y(chain3_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain3_flop5 (.CLK(core_clk),
    .D(chain3_flop5_d),
    .SCD(chain3_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain3_flop5_q));
 sky130_fd_sc_hd__inv_1 chain3_flop6_toggle (.A(chain3_flop6_q),
    .Y(chain3_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop6 (.CLK(core_clk),
    .D(chain3_flop6_d),
    .SCD(chain3_flop5_q),
    .SCE(scan_enable),
    .Q(chain3_flop6_q));
 sky130_fd_sc_hd__inv_1 chain3_flop7_toggle (.A(chain3_flop7_q),
    .Y(chain3_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop7 (.CLK(core_clk),
    .D(chain3_flop7_d),
    .SCD(chain3_flop6_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain3_flop7_q));
 sky130_fd_sc_hd__inv_1 chain3_flop8_toggle (.A(chain3_flop8_q),
    .Y(chain3_flop8_d));
 sky130_fd_sc_hd__sdfstp_1 chain3_flop8 (.CLK(core_clk),
    .D(chain3_flop8_d),
    .SCD(chain3_flop7_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain3_flop8_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (.A(chain3_flop8_q),
    .X(scan_out[3]));
 sky130_fd_sc_hd__inv_1 chain4_flop0_toggle (.A(chain4_flop0_q),
    .Y(chain4_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.CLK(core_clk),
    .D(chain4_flop0_d),
    .SCD(scan_in[4]),
    .SCE(scan_enable),
    .Q(chain4_flop0_q));
 sky130_fd_sc_hd__inv_1 chain4_flop1_toggle (.A(chain4_flop1_q),
    .Y(chain4_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop1 (.CLK(core_clk),
    .D(chain4_flop1_d),
    .SCD(chain4_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain4_flop1_q));
 sky130_fd_sc_hd__inv_1 chain4_flop2_toggle (.A(chain4_flop2_q),
    .Y(chain4_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain4_flop2 (.CLK(core_clk),
    .D(chain4_flop2_d),
    .SCD(chain4_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain4_flop2_q));
 sky130_fd_sc_hd__inv_2 chain4_flop2_link_cell (.A(chain4_flop2_q),
    .Y(chain4_flop2_link));
 sky130_fd_sc_hd__inv_1 chain4_flop3_toggle (.A(chain4_flop3_q),
    .Y(chain4_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop3 (.CLK(core_clk),
    .D(chain4_flop3_d),
    .SCD(chain4_flop2_link),
    .SCE(scan_enable),
    .Q(chain4_flop3_q));
 sky130_fd_sc_hd__inv_1 chain4_flop4_toggle (.A(chain4_flop4_q),
    .Y(chain4_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop4 (.CLK(core_clk),
    .D(chain4_flop4_d),
    .SCD(chain4_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain4_flop4_q));
 sky130_fd_sc_hd__inv_1 chain4_flop5_toggle (.A(chain4_flop5_q),
    .Y(chain4_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain4_flop5 (.CLK(core_clk),
    .D(chain4_flop5_d),
    .SCD(chain4_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain4_flop5_q));
 sky130_fd_sc_hd__inv_1 chain4_flop6_toggle (.A(chain4_flop6_q),
    .Y(chain4_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop6 (.CLK(core_clk),
    .D(chain4_flop6_d),
    .SCD(chain4_flop5_q),
    .SCE(scan_enable),
    .Q(chain4_flop6_q));
 sky130_fd_sc_hd__inv_1 chain4_flop7_toggle (.A(chain4_flop7_q),
    .Y(chain4_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop7 (.CLK(core_clk),
    .D(chain4_flop7_d),
    .SCD(chain4_flop6_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain4_flop7_q));
 sky130_fd_sc_hd__inv_1 chain4_flop8_toggle (.A(chain4_flop8_q),
    .Y(chain4_flop8_d));
 sky130_fd_sc_hd__sdfstp_1 chain4_flop8 (.CLK(core_clk),
    .D(chain4_flop8_d),
    .SCD(chain4_flop7_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain4_flop8_q));
 sky130_fd_sc_hd__inv_1 chain4_flop9_toggle (.A(chain4_flop9_q),
    .Y(chain4_flop9_d));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop9 (.CLK(core_clk),
    .D(chain4_flop9_d),
    .SCD(chain4_flop8_q),
    .SCE(scan_enable),
    .Q(chain4_flop9_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_4 (.A(chain4_flop9_q),
    .X(scan_out[4]));
 sky130_fd_sc_hd__inv_1 chain5_flop0_toggle (.A(chain5_flop0_q),
    .Y(chain5_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.CLK(gated_clk),
    .D(chain5_flop0_d),
    .SCD(scan_in[5]),
    .SCE(scan_enable),
    .Q(chain5_flop0_q));
 sky130_fd_sc_hd__inv_1 chain5_flop1_toggle (.A(chain5_flop1_q),
    .Y(chain5_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop1 (.CLK(gated_clk),
    .D(chain5_flop1_d),
    .SCD(chain5_flop0_q),
    .SCE(scan_enable),
    .RESET_B(zero),
    .Q(chain5_flop1_q));
 sky130_fd_sc_hd__inv_1 chain5_flop2_toggle (.A(chain5_flop2_q),
    .Y(chain5_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain5_flop2 (.CLK(gated_clk),
    .D(chain5_flop2_d),
    .SCD(chain5_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain5_flop2_q));
 sky130_fd_sc_hd__inv_1 chain5_flop3_toggle (.A(chain5_flop3_q),
    .Y(chain5_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop3 (.CLK(gated_clk),
    .D(chain5_flop3_d),
    .SCD(chain5_flop2_q),
    .SCE(scan_enable),
    .Q(chain5_flop3_q));
 sky130_fd_sc_hd__inv_1 chain5_flop4_toggle (.A(chain5_flop4_q),
    .Y(chain5_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop4 (.CLK(gated_clk),
    .D(chain5_flop4_d),
    .SCD(chain5_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain5_flop4_q));
 sky130_fd_sc_hd__inv_1 chain5_flop5_toggle (.A(chain5_flop5_q),
    .Y(chain5_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain5_flop5 (.CLK(gated_clk),
    .D(chain5_flop5_d),
    .SCD(chain5_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain5_flop5_q));
 sky130_fd_sc_hd__inv_1 chain5_flop6_toggle (.A(chain5_flop6_q),
    .Y(chain5_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop6 (.CLK(gated_clk),
    .D(chain5_flop6_d),
    .SCD(chain5_flop5_q),
    .SCE(scan_enable),
    .Q(chain5_flop6_q));
 sky130_fd_sc_hd__inv_1 chain5_flop7_toggle (.A(chain5_flop7_q),
    .Y(chain5_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop7 (.CLK(gated_clk),
    .D(chain5_flop7_d),
    .SCD(chain5_flop6_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain5_flop7_q));
 sky130_fd_sc_hd__inv_1 chain5_flop8_toggle (.A(chain5_flop8_q),
    .Y(chain5_flop8_d));
 sky130_fd_sc_hd__sdfstp_1 chain5_flop8 (.CLK(gated_clk),
    .D(chain5_flop8_d),
    .SCD(chain5_flop7_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain5_flop8_q));
 sky130_fd_sc_hd__inv_1 chain5_flop9_toggle (.A(chain5_flop9_q),
    .Y(chain5_flop9_d));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop9 (.CLK(gated_clk),
    .D(chain5_flop9_d),
    .SCD(chain5_flop8_q),
    .SCE(scan_enable),
    .Q(chain5_flop9_q));
 sky130_fd_sc_hd__inv_1 chain5_flop10_toggle (.A(chain5_flop10_q),
    .Y(chain5_flop10_d));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop10 (.CLK(gated_clk),
    .D(chain5_flop10_d),
    .SCD(chain5_flop9_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain5_flop10_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_5 (.A(chain5_flop10_q),
    .X(scan_out[5]));
 sky130_fd_sc_hd__inv_1 chain6_flop0_toggle (.A(chain6_flop0_q),
    .Y(chain6_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.CLK(stopped_clk),
    .D(chain6_flop0_d),
    .SCD(scan_in[6]),
    .SCE(scan_enable),
    .Q(chain6_flop0_q));
 sky130_fd_sc_hd__inv_1 chain6_flop1_toggle (.A(chain6_flop1_q),
    .Y(chain6_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop1 (.CLK(stopped_clk),
    .D(chain6_flop1_d),
    .SCD(chain6_flop0_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain6_flop1_q));
 sky130_fd_sc_hd__inv_1 chain6_flop2_toggle (.A(chain6_flop2_q),
    .Y(chain6_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain6_flop2 (.CLK(stopped_clk),
    .D(chain6_flop2_d),
    .SCD(chain6_flop1_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain6_flop2_q));
 sky130_fd_sc_hd__inv_1 chain6_flop3_toggle (.A(chain6_flop3_q),
    .Y(chain6_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop3 (.CLK(stopped_clk),
    .D(chain6_flop3_d),
    .SCD(chain6_flop2_q),
    .SCE(scan_enable),
    .Q(chain6_flop3_q));
 sky130_fd_sc_hd__inv_1 chain6_flop4_toggle (.A(chain6_flop4_q),
    .Y(chain6_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop4 (.CLK(stopped_clk),
    .D(chain6_flop4_d),
    .SCD(chain6_flop3_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain6_flop4_q));
 sky130_fd_sc_hd__inv_1 chain6_flop5_toggle (.A(chain6_flop5_q),
    .Y(chain6_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain6_flop5 (.CLK(stopped_clk),
    .D(chain6_flop5_d),
    .SCD(chain6_flop4_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain6_flop5_q));
 sky130_fd_sc_hd__inv_1 chain6_flop6_toggle (.A(chain6_flop6_q),
    .Y(chain6_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop6 (.CLK(stopped_clk),
    .D(chain6_flop6_d),
    .SCD(chain6_flop5_q),
    .SCE(scan_enable),
    .Q(chain6_flop6_q));
 sky130_fd_sc_hd__inv_1 chain6_flop7_toggle (.A(chain6_flop7_q),
    .Y(chain6_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop7 (.CLK(stopped_clk),
    .D(chain6_flop7_d),
    .SCD(chain6_flop6_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain6_flop7_q));
 sky130_fd_sc_hd__inv_1 chain6_flop8_toggle (.A(chain6_flop8_q),
    .Y(chain6_flop8_d));
 sky130_fd_sc_hd__sdfstp_1 chain6_flop8 (.CLK(stopped_clk),
    .D(chain6_flop8_d),
    .SCD(chain6_flop7_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain6_flop8_q));
 sky130_fd_sc_hd__inv_1 chain6_flop9_toggle (.A(chain6_flop9_q),
    .Y(chain6_flop9_d));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop9 (.CLK(stopped_clk),
    .D(chain6_flop9_d),
    .SCD(chain6_flop8_q),
    .SCE(scan_enable),
    .Q(chain6_flop9_q));
 sky130_fd_sc_hd__inv_1 chain6_flop10_toggle (.A(chain6_flop10_q),
    .Y(chain6_flop10_d));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop10 (.CLK(stopped_clk),
    .D(chain6_flop10_d),
    .SCD(chain6_flop9_q),
    .SCE(scan_enable),
    .RESET_B(core_reset_n),
    .Q(chain6_flop10_q));
 sky130_fd_sc_hd__inv_1 chain6_flop11_toggle (.A(chain6_flop11_q),
    .Y(chain6_flop11_d));
 sky130_fd_sc_hd__sdfstp_1 chain6_flop11 (.CLK(stopped_clk),
    .D(chain6_flop11_d),
    .SCD(chain6_flop10_q),
    .SCE(scan_enable),
    .SET_B(core_reset_n),
    .Q(chain6_flop11_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_6 (.A(chain6_flop11_q),
    .X(scan_out[6]));
 sky130_fd_sc_hd__inv_1 chain7_flop0_toggle (.A(chain7_flop0_q),
    .Y(chain7_flop0_d));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.CLK(hclk),
    .D(chain7_flop0_d),
    .SCD(scan_in[7]),
    .SCE(scan_enable),
    .Q(chain7_flop0_q));
 sky130_fd_sc_hd__inv_1 chain7_flop1_toggle (.A(chain7_flop1_q),
    .Y(chain7_flop1_d));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop1 (.CLK(hclk),
    .D(chain7_flop1_d),
    .SCD(chain7_flop0_q),
    .SCE(scan_enable),
    .RESET_B(hresetn),
    .Q(chain7_flop1_q));
 sky130_fd_sc_hd__inv_1 chain7_flop2_toggle (.A(chain7_flop2_q),
    .Y(chain7_flop2_d));
 sky130_fd_sc_hd__sdfstp_1 chain7_flop2 (.CLK(hclk),
    .D(chain7_flop2_d),
    .SCD(chain7_flop1_q),
    .SCE(scan_enable),
    .SET_B(hresetn),
    .Q(chain7_flop2_q));
 sky130_fd_sc_hd__inv_1 chain7_flop3_toggle (.A(chain7_flop3_q),
    .Y(chain7_flop3_d));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop3 (.CLK(hclk),
    .D(chain7_flop3_d),
    .SCD(chain7_flop2_q),
    .SCE(scan_enable),
    .Q(chain7_flop3_q));
 sky130_fd_sc_hd__inv_1 chain7_flop4_toggle (.A(chain7_flop4_q),
    .Y(chain7_flop4_d));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop4 (.CLK(hclk),
    .D(chain7_flop4_d),
    .SCD(chain7_flop3_q),
    .SCE(scan_enable),
    .RESET_B(hresetn),
    .Q(chain7_flop4_q));
 sky130_fd_sc_hd__inv_1 chain7_flop5_toggle (.A(chain7_flop5_q),
    .Y(chain7_flop5_d));
 sky130_fd_sc_hd__sdfstp_1 chain7_flop5 (.CLK(hclk),
    .D(chain7_flop5_d),
    .SCD(chain7_flop4_q),
    .SCE(scan_enable),
    .SET_B(hresetn),
    .Q(chain7_flop5_q));
 sky130_fd_sc_hd__inv_1 chain7_flop6_toggle (.A(chain7_flop6_q),
    .Y(chain7_flop6_d));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop6 (.CLK(hclk),
    .D(chain7_flop6_d),
    .SCD(chain7_flop5_q),
    .SCE(scan_enable),
    .Q(chain7_flop6_q));
 sky130_fd_sc_hd__inv_1 chain7_flop7_toggle (.A(chain7_flop7_q),
    .Y(chain7_flop7_d));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop7 (.CLK(hclk),
    .D(chain7_flop7_d),
    .SCD(chain7_flop6_q),
    .SCE(scan_enable),
    .RESET_B(hresetn),
    .Q(chain7_flop7_q));
 sky130_fd_sc_hd__inv_1 chain7_flop8_toggle (.A(chain7_flop8_q),
    .Y(chain7_flop8_d));
 sky130_fd_sc_hd__sdfstp_1 chain7_flop8 (.CLK(hclk),
    .D(chain7_flop8_d),
    .SCD(chain7_flop7_q),
    .SCE(scan_enable),
    .SET_B(hresetn),
    .Q(chain7_flop8_q));
 sky130_fd_sc_hd__inv_1 chain7_flop9_toggle (.A(chain7_flop9_q),
    .Y(chain7_flop9_d));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop9 (.CLK(hclk),
    .D(chain7_flop9_d),
    .SCD(chain7_flop8_q),
    .SCE(scan_enable),
    .Q(chain7_flop9_q));
 sky130_fd_sc_hd__inv_1 chain7_flop10_toggle (.A(chain7_flop10_q),
    .Y(chain7_flop10_d));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop10 (.CLK(hclk),
    .D(chain7_flop10_d),
    .SCD(chain7_flop9_q),
    .SCE(scan_enable),
    .RESET_B(hresetn),
    .Q(chain7_flop10_q));
 sky130_fd_sc_hd__inv_1 chain7_flop11_toggle (.A(chain7_flop11_q),
    .Y(chain7_flop11_d));
 sky130_fd_sc_hd__sdfstp_1 chain7_flop11 (.CLK(hclk),
    .D(chain7_flop11_d),
    .SCD(chain7_flop10_q),
    .SCE(scan_enable),
    .SET_B(hresetn),
    .Q(chain7_flop11_q));
 sky130_fd_sc_hd__inv_1 chain7_flop12_toggle (.A(chain7_flop12_q),
    .Y(chain7_flop12_d));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop12 (.CLK(hclk),
    .D(chain7_flop12_d),
    .SCD(chain7_flop11_q),
    .SCE(scan_enable),
    .Q(chain7_flop12_q));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_7 (.A(chain7_flop12_q),
    .X(scan_out[7]));
 sky130_fd_sc_hd__buf_1 edge_ready_buffer (.A(chain0_flop0_q),
    .X(edge_ready));
endmodule
