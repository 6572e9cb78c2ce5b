VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5440000 1360000 ) ;
ROW core_row_0 unithd 5520 5440 N DO 11802 BY 1 STEP 460 0 ;
ROW core_row_495 unithd 5520 1351840 FS DO 11802 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
- u_band.u_upright_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 892400 854080 ) N ;
- u_band.u_upright_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1635760 854080 ) N ;
- u_classifiers.u_low.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2379120 854080 ) N ;
- u_band.u_upright_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3122480 854080 ) FS ;
- u_band.u_upright_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3865840 854080 ) N ;
- u_band.u_tilted_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 892400 95200 ) FS ;
- u_band.u_tilted_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1615500 95200 ) FS ;
- u_classifiers.u_high.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2379120 95200 ) FS ;
- u_band.u_tilted_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3122480 95200 ) FS ;
- u_band.u_tilted_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3865840 95200 ) FS ;
- u_regs.state_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2700000 600000 ) N ;
- u_regs.next_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1580000 300000 ) N ;
END COMPONENTS
PINS 4 ;
- pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 2330000 1359000 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met3 ( -1000 -140 ) ( 1000 140 ) + PLACED ( 1000 700000 ) N ;
- det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 100000 1000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met5 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 2720000 1000 ) N ;
END PINS
NETS 4 ;
- pix_valid ( PIN pix_valid ) ;
- reg_req ( PIN reg_req ) ;
- det_valid ( PIN det_valid ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
