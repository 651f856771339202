VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcob_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_lane0.stage$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- _101_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
- clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 7560 1350 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
- spare_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE CLOCK ;
- rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL ;
- store_valid + NET store_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
- core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ;
- core_clk_leaf ( clkbuf_0_core_clk Y ) ( u_core.state$_DFF_P_ CLK ) ;
- rx_clk0 ( PIN rx_clk0 ) ( u_lane0.stage$_DFF_P_ CLK ) ;
- rx_data0[0] ( PIN rx_data0[0] ) ( input1 A ) ;
- lane_d ( input1 Y ) ( u_lane0.stage$_DFF_P_ D ) ;
- lane_q ( u_lane0.stage$_DFF_P_ QN ) ( hold1 A ) ;
- hold_chain ( hold1 Y ) ( hold2 A ) ;
- lane_q_late ( hold2 Y ) ( _101_ A ) ;
- core_in ( _101_ Y ) ( u_core.state$_DFF_P_ D ) ;
- store_valid ( u_core.state$_DFF_P_ QN ) ( PIN store_valid ) ;
END NETS
END DESIGN
