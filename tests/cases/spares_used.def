VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedge_pte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 1700 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 1700 BY 1 STEP 460 0 ;
COMPONENTS 74 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 250240 296480 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 13600 ) FS ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_8 + PLACED ( 10580 10880 ) N ;
    - FILLER_1_0 sky130_fd_sc_hd__decap_4 + PLACED ( 10580 13600 ) FS ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 250240 201280 ) N ;
    - clkbuf_1_0_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 200100 97920 ) N ;
    - clkbuf_1_1_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 200100 296480 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 300380 97920 ) N ;
    - spare_0_0_ao21 sky130_fd_sc_hd__a21o_1 + PLACED ( 145360 100640 ) FS ;
    - spare_0_0_buf sky130_fd_sc_hd__buf_2 + PLACED ( 153180 100640 ) FS ;
    - spare_0_0_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 155020 100640 ) FS ;
    - spare_0_0_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 146740 97920 ) N ;
    - spare_0_0_inv_b sky130_fd_sc_hd__inv_2 + PLACED ( 148120 97920 ) N ;
    - spare_0_0_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 149040 100640 ) FS ;
    - spare_0_0_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 149500 97920 ) N ;
    - spare_0_0_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 150880 97920 ) N ;
    - spare_0_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 145360 97920 ) N ;
    - spare_0_1_ao21 sky130_fd_sc_hd__a21o_1 + PLACED ( 345000 100640 ) FS ;
    - spare_0_1_buf sky130_fd_sc_hd__buf_2 + PLACED ( 352820 100640 ) FS ;
    - spare_0_1_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 354660 100640 ) FS ;
    - spare_0_1_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 346380 97920 ) N ;
    - spare_0_1_inv_b sky130_fd_sc_hd__inv_2 + PLACED ( 347760 97920 ) N ;
    - spare_0_1_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 348680 100640 ) FS ;
    - spare_0_1_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 349140 97920 ) N ;
    - spare_0_1_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 350520 97920 ) N ;
    - spare_0_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 345000 97920 ) N ;
    - spare_1_0_ao21 sky130_fd_sc_hd__a21o_1 + PLACED ( 145360 299200 ) N ;
    - spare_1_0_buf sky130_fd_sc_hd__buf_2 + PLACED ( 153180 299200 ) N ;
    - spare_1_0_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 155020 299200 ) N ;
    - spare_1_0_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 146740 296480 ) FS ;
    - spare_1_0_inv_b sky130_fd_sc_hd__inv_2 + PLACED ( 148120 296480 ) FS ;
    - spare_1_0_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 149040 299200 ) N ;
    - spare_1_0_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 149500 296480 ) FS ;
    - spare_1_0_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 150880 296480 ) FS ;
    - spare_1_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 145360 296480 ) FS ;
    - spare_1_1_ao21 sky130_fd_sc_hd__a21o_1 + PLACED ( 345000 299200 ) N ;
    - spare_1_1_buf sky130_fd_sc_hd__buf_2 + PLACED ( 352820 299200 ) N ;
    - spare_1_1_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 354660 299200 ) N ;
    - spare_1_1_inv_a sky130_fd_sc_hd__inv_2 + PLACED ( 346380 296480 ) FS ;
    - spare_1_1_inv_b sky130_fd_sc_hd__inv_2 + PLACED ( 347760 296480 ) FS ;
    - spare_1_1_mux2 sky130_fd_sc_hd__mux2_1 + PLACED ( 348680 299200 ) N ;
    - spare_1_1_nand2 sky130_fd_sc_hd__nand2_1 + PLACED ( 349140 296480 ) FS ;
    - spare_1_1_nor2 sky130_fd_sc_hd__nor2_1 + PLACED ( 350520 296480 ) FS ;
    - spare_1_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 345000 296480 ) FS ;
    - u_core_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 100640 ) FS ;
    - u_core_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 250240 100640 ) FS ;
    - u_core_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 299200 ) N ;
    - u_core_3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 250240 299200 ) N ;
    - u_seq.count\[4\] sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 450340 299200 ) N ;
    - u_regs.page_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60260 130560 ) N ;
    - u_regs.page_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 81420 130560 ) N ;
    - u_regs.page_2 sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 102580 130560 ) N ;
    - u_regs.page_3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 123740 130560 ) N ;
    - u_regs.page_4 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 144900 130560 ) N ;
    - u_regs.page_5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 166060 130560 ) N ;
    - u_regs.page_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 187220 130560 ) N ;
    - u_regs.page_7 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 208380 130560 ) N ;
    - u_regs.page_8 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60260 133280 ) FS ;
    - u_regs.page_9 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 81420 133280 ) FS ;
    - u_regs.page_10 sky130_fd_sc_hd__sdfrtp_2 + PLACED ( 102580 133280 ) FS ;
    - u_regs.page_11 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 123740 133280 ) FS ;
    - u_regs.page_12 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 144900 133280 ) FS ;
    - u_regs.page_13 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 166060 133280 ) FS ;
    - u_regs.page_14 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 187220 133280 ) FS ;
    - u_regs.page_15 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 208380 133280 ) FS ;
    - u_cdc.hready_sync sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600300 201280 ) N ;
    - u_pose_out.valid sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 650440 201280 ) N ;
    - u_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 400200 296480 ) FS ;
    - u_logic_and sky130_fd_sc_hd__and2_1 + PLACED ( 200100 299200 ) N ;
    - u_logic_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 200100 100640 ) FS ;
    - u_logic_or sky130_fd_sc_hd__or2_1 + PLACED ( 400200 299200 ) N ;
    - u_reset_buf sky130_fd_sc_hd__buf_4 + PLACED ( 20240 204000 ) FS ;
    - u_se_buf sky130_fd_sc_hd__buf_4 + PLACED ( 20240 201280 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 0 250000 ) N ;
    - done + NET logic_or + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 800000 250000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 0 204000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 0 201280 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET core_4_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 450000 0 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 790120 13600 ) ;
    - VGND ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 790120 10880 ) ;
END SPECIALNETS
NETS 29 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED met3 ( 0 250000 ) ( 251850 * ) met2_via
      NEW met2 ( 251850 250000 ) ( * 202130 ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) ( u_gate CLK ) + USE CLOCK ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( u_core_0 CLK ) ( u_core_1 CLK ) ( spare_0_0_flop CLK )
      ( spare_0_1_flop CLK ) + USE CLOCK ;
    - clknet_1_1_clk ( clkbuf_1_1_clk X ) ( u_core_2 CLK ) ( u_core_3 CLK ) ( spare_1_1_flop CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( u_seq.count\[4\] CLK ) ( spare_1_0_flop CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_reset_buf A ) + USE SIGNAL ;
    - core_reset ( u_reset_buf X ) ( u_core_0 RESET_B ) ( u_core_1 RESET_B ) ( u_core_2 RESET_B )
      ( u_core_3 RESET_B ) ( u_seq.count\[4\] RESET_B ) ( spare_0_0_flop RESET_B ) ( spare_0_1_flop RESET_B )
      ( spare_1_0_flop RESET_B ) ( spare_1_1_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_se_buf A ) + USE SIGNAL ;
    - scan_enable ( u_se_buf X ) ( u_core_0 SCE ) ( u_core_1 SCE ) ( u_core_2 SCE ) ( u_core_3 SCE )
      ( u_seq.count\[4\] SCE ) ( spare_0_0_flop SCE ) ( spare_0_1_flop SCE ) ( spare_1_0_flop SCE )
      ( spare_1_1_flop SCE ) ( u_gate SCE ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_core_0 SCD ) + USE SIGNAL ;
    - core_0_q ( u_core_0 Q ) ( u_logic_nand A ) ( spare_0_0_flop SCD ) + USE SIGNAL
      + ROUTED met1 ( 112930 101490 ) ( 155710 * )
      NEW met1 ( 155710 101490 ) ( 200790 * ) ;
    - spare_0_0_q ( spare_0_0_flop Q ) ( u_core_1 SCD ) + USE SIGNAL
      + ROUTED met1 ( 166750 101490 ) ( 250930 * ) ;
    - core_1_q ( u_core_1 Q ) ( u_logic_nand B ) ( spare_0_1_flop SCD ) ( spare_0_1_nand2 B ) + USE SIGNAL ;
    - spare_0_1_q ( spare_0_1_flop Q ) ( hold1 A ) ( spare_0_1_nand2 A ) + USE SIGNAL ;
    - net1 ( hold1 X ) ( u_core_2 SCD ) + USE SIGNAL ;
    - core_2_q ( u_core_2 Q ) ( u_logic_and A ) ( spare_1_0_flop SCD ) + USE SIGNAL ;
    - spare_1_0_q ( spare_1_0_flop Q ) ( ANTENNA_1 DIODE ) ( u_core_3 SCD ) + USE SIGNAL ;
    - core_3_q ( u_core_3 Q ) ( u_logic_and B ) ( spare_1_1_flop SCD ) + USE SIGNAL ;
    - spare_1_1_q ( spare_1_1_flop Q ) ( u_seq.count\[4\] SCD ) + USE SIGNAL ;
    - core_4_q ( u_seq.count\[4\] Q ) ( u_logic_or A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - logic_nand ( u_logic_nand Y ) ( spare_0_0_ao21 A1 ) ( u_core_0 D ) ( u_core_1 D ) + USE SIGNAL ;
    - logic_and ( u_logic_and X ) ( u_core_2 D ) ( u_core_3 D ) ( u_gate GATE ) ( spare_0_0_ao21 A2 ) + USE SIGNAL ;
    - logic_or ( u_logic_or X ) ( PIN done ) + USE SIGNAL ;
    - eco_c2_held ( spare_0_0_ao21 X ) ( u_logic_or B ) ( spare_0_1_flop D ) + USE SIGNAL ;
    - eco_c2_status ( spare_0_1_nand2 Y ) ( u_seq.count\[4\] D ) + USE SIGNAL ;
    - spare_0_0_low ( spare_0_0_tie LO ) ( spare_0_0_inv_a A ) ( spare_0_0_inv_b A ) ( spare_0_0_nand2 A )
      ( spare_0_0_nand2 B ) ( spare_0_0_nor2 A ) ( spare_0_0_nor2 B )
      ( spare_0_0_ao21 B1 ) ( spare_0_0_mux2 A0 ) ( spare_0_0_mux2 A1 ) ( spare_0_0_mux2 S ) ( spare_0_0_buf A )
      ( spare_0_0_flop D ) + USE SIGNAL
      + ROUTED met1 ( 146050 99110 ) ( 155710 * )
      NEW li1 ( 146050 99110 ) L1M1_PR ;
    - spare_0_1_low ( spare_0_1_tie LO ) ( spare_0_1_inv_a A ) ( spare_0_1_inv_b A )
      ( spare_0_1_nor2 A ) ( spare_0_1_nor2 B ) ( spare_0_1_ao21 A1 ) ( spare_0_1_ao21 A2 )
      ( spare_0_1_ao21 B1 ) ( spare_0_1_mux2 A0 ) ( spare_0_1_mux2 A1 ) ( spare_0_1_mux2 S ) ( spare_0_1_buf A ) + USE SIGNAL ;
    - spare_1_0_low ( spare_1_0_tie LO ) ( spare_1_0_inv_a A ) ( spare_1_0_inv_b A ) ( spare_1_0_nand2 A )
      ( spare_1_0_nand2 B ) ( spare_1_0_nor2 A ) ( spare_1_0_nor2 B ) ( spare_1_0_ao21 A1 ) ( spare_1_0_ao21 A2 )
      ( spare_1_0_ao21 B1 ) ( spare_1_0_mux2 A0 ) ( spare_1_0_mux2 A1 ) ( spare_1_0_mux2 S ) ( spare_1_0_buf A )
      ( spare_1_0_flop D ) + USE SIGNAL ;
    - spare_1_1_low ( spare_1_1_tie LO ) ( spare_1_1_inv_a A ) ( spare_1_1_inv_b A ) ( spare_1_1_nand2 A )
      ( spare_1_1_nand2 B ) ( spare_1_1_nor2 A ) ( spare_1_1_nor2 B ) ( spare_1_1_ao21 A1 ) ( spare_1_1_ao21 A2 )
      ( spare_1_1_ao21 B1 ) ( spare_1_1_mux2 A0 ) ( spare_1_1_mux2 A1 ) ( spare_1_1_mux2 S ) ( spare_1_1_buf A )
      ( spare_1_1_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
