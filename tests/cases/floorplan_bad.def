# written by tests/cases/make_floorplan_bad.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kedge_pte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3531420 2529600 ) ;
COMPONENTS 10 ;
    - u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50120 1695660 ) N ;
    - u_bank4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50120 1074660 ) FS ;
    - u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793220 1695660 ) N ;
    - u_bank5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793220 1074660 ) N ;
    - u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1536320 1695660 ) N ;
    - u_bank6.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1536320 1074660 ) FS ;
    - u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3000000 2100000 ) N ;
    - u_bank7.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2279420 1074660 ) FS ;
    - u_model_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 691540 50880 ) FS ;
    - u_model_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1434640 50880 ) FS ;
END COMPONENTS
PINS 3 ;
    - edge_valid + NET edge_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -70 ) ( 70 70 )
        + PLACED ( 3531420 850000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -70 ) ( 70 70 )
        + PLACED ( 3531420 2100000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -70 ) ( 70 70 )
        + PLACED ( 2500000 0 ) N ;
END PINS
END DESIGN
