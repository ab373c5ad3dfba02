# written by tests/cases/make_layouts_bad.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedge_pte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3531420 2529600 ) ;
VIAS 3 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5 ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4 ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1 ;
END VIAS
COMPONENTS 13 ;
    - u_bank0_u_macro_dout0_0_buffer28163 sky130_fd_sc_hd__buf_1 + SOURCE TIMING + PLACED ( 187680 1751680 ) FN ;
    - u_dt.row_q_3_ sky130_fd_sc_hd__sdfxtp_1 + SOURCE TIMING + PLACED ( 414460 1652640 ) N ;
    - u_gather.lane_q_0_ sky130_fd_sc_hd__sdfxtp_1 + SOURCE TIMING + PLACED ( 1840080 1655360 ) FS ;
    - u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 1757760 ) N ;
    - u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793040 1757760 ) N ;
    - u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1536400 1757760 ) N ;
    - u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2279300 1757760 ) N ;
    - u_bank4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50140 1136760 ) FS ;
    - u_bank5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793500 1136760 ) FS ;
    - u_bank6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1536400 1136760 ) FS ;
    - u_bank7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2279300 1136760 ) FS ;
    - u_model_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 712540 50880 ) FS ;
    - u_model_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1455440 50880 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 28980 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 28980 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 28980 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 28980 10880 ) via4_5_1600_480_1_4_400_400
      NEW met4 0 + SHAPE STRIPE ( 137540 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 137540 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 137540 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 137540 10880 ) via4_5_1600_480_1_4_400_400
      NEW met4 0 + SHAPE STRIPE ( 246100 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 246100 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 246100 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 246100 10880 ) via4_5_1600_480_1_4_400_400
      NEW met4 1600 + SHAPE STRIPE ( 28980 13360 ) ( 28980 2206160 )
      NEW met4 1600 + SHAPE STRIPE ( 137540 13360 ) ( 137540 2206160 )
      NEW met4 1600 + SHAPE STRIPE ( 246100 13360 ) ( 246100 2206160 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1071680 ) ( 3531420 1071680 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1180480 ) ( 3531420 1180480 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1289280 ) ( 3531420 1289280 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 3521300 16320 )
      NEW met1 0 + SHAPE STRIPE ( 28980 16320 ) via2_3_1600_480_1_5_320_320
    ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND
      + ROUTED met4 0 + SHAPE STRIPE ( 83260 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 83260 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 83260 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 83260 13600 ) via4_5_1600_480_1_4_400_400
      NEW met4 0 + SHAPE STRIPE ( 191820 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 191820 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 191820 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 191820 13600 ) via4_5_1600_480_1_4_400_400
      NEW met4 0 + SHAPE STRIPE ( 300380 1071680 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 300380 1180480 ) via5_6_1600_3200_2_1_1600_1600
      NEW met4 0 + SHAPE STRIPE ( 300380 1289280 ) via5_6_1600_3200_2_1_1600_1600
      NEW met3 0 + SHAPE STRIPE ( 300380 13600 ) via4_5_1600_480_1_4_400_400
      NEW met4 1600 + SHAPE STRIPE ( 83260 13360 ) ( 83260 2206160 )
      NEW met4 1600 + SHAPE STRIPE ( 191820 13360 ) ( 191820 2203440 )
      NEW met4 1600 + SHAPE STRIPE ( 300380 13360 ) ( 300380 2206160 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1071680 ) ( 3531420 1071680 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1180480 ) ( 3531420 1180480 )
      NEW met5 3200 + SHAPE STRIPE ( 0 1289280 ) ( 3531420 1289280 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 3521300 13600 )
      NEW met1 0 + SHAPE STRIPE ( 83260 13600 ) via2_3_1600_480_1_5_320_320
    ;
END SPECIALNETS
END DESIGN
