VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erj_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 220000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 2777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 219730 FS DO 2777 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
- cell_ram0 fakeram7_64x256 + FIXED ( 0 15000 ) FN + HALO 2000 2000 2000 2000 ;
- cell_ram1 fakeram7_64x256 + FIXED ( 0 61800 ) FN ;
- cell_ram2 fakeram7_64x256 + FIXED ( 0 108600 ) FN ;
- cell_ram3 fakeram7_64x256 + FIXED ( 0 175000 ) FN ;
- store_ram0 fakeram7_64x256 + FIXED ( 116750 15000 ) N ;
- store_ram1 fakeram7_64x256 + FIXED ( 116750 61800 ) FN ;
- store_ram2 fakeram7_64x256 + FIXED ( 116750 108600 ) N ;
- store_ram3 fakeram7_64x256 + FIXED ( 116750 155400 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 100170 ) N ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 62000 100170 ) N ;
- flop2 SDFHx1_ASAP7_75t_R + PLACED ( 64000 100170 ) N ;
- flop3 SDFHx1_ASAP7_75t_R + PLACED ( 66000 100170 ) N ;
- chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 68000 100170 ) N ;
- clock_and AND2x2_ASAP7_75t_R + PLACED ( 70000 100170 ) N ;
- crowding AND2x2_ASAP7_75t_R + PLACED ( 33300 20070 ) N ;
END COMPONENTS

PINS 13 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 75000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 76000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 77000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 78000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 79000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 80000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 81000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 82000 0 ) N ;
- header_valid + NET header_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 70000 0 ) N ;
- payload_valid + NET payload_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 71000 0 ) N ;
- stream_valid + NET stream_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 0 ) ( 12 200 ) + PLACED ( 75000 220000 ) S ;
- fetch_valid + NET fetch_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 76000 220000 ) S ;
- credit_return + NET credit_return + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 16 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( clock_and A ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( clock_and B ) ;
- gated_clock ( clock_and Y ) ( flop3 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0_first ( flop0 QN ) ( flop1 SI ) ;
- chain0_second ( flop1 QN ) ( chain_buffer A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_buffer Y ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
- chain1_first ( flop2 QN ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop3 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( flop3 QN ) ;
- header_valid ( PIN header_valid ) ( flop0 D ) ( flop1 D ) ;
- payload_valid ( PIN payload_valid ) ( flop2 D ) ( flop3 D ) ;
- stream_valid ( PIN stream_valid ) ( crowding Y ) ;
- credit_return ( PIN credit_return ) ( crowding A ) ( crowding B ) ;
END NETS

END DESIGN
