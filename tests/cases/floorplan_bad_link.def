VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcob_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- open_scan SDFHx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
- tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 6 ;
- rx_data0[0] + NET rx_data0[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 3012 0 ) N ;
- rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 1020 10800 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 2028 0 ) N ;
- store_valid + NET store_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 -84 ) ( 16 0 ) + PLACED ( 9024 10800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 12012 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 13020 0 ) N ;
END PINS
NETS 6 ;
- rx_data0[0] ( PIN rx_data0[0] ) ( plain_flop D ) ;
- rx_clk0 ( PIN rx_clk0 ) ( plain_flop CLK ) ( open_scan CLK ) ;
- core_clk ( PIN core_clk ) ;
- store_valid ( PIN store_valid ) ( open_scan QN ) ;
- scan_en ( PIN scan_en ) ( open_scan SE ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
