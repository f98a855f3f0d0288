VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN treehopper_sq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 170000 ) ;
ROW ROW_0 asap7sc7p5t 1890 1350 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1890 1620 FS DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1890 168380 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- data_0 fakeregfile_64x64 + FIXED ( 20000 20000 ) FN ;
- data_1 fakeregfile_64x64 + FIXED ( 40000 20000 ) N ;
- ssit_0 fakeregfile_128x64 + FIXED ( 20000 120000 ) N ;
- ssit_1 fakeregfile_128x64 + FIXED ( 28360 120000 ) N ;
- stray BUFx2_ASAP7_75t_R + PLACED ( 190000 1350 ) N ;
END COMPONENTS
PINS 3 ;
- rn_valid[0] + NET rn_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 100000 ) N ;
- dc_valid + NET dc_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -40 -40 ) ( 40 40 ) + PLACED ( 100000 40 ) N ;
- rp_req + NET rp_req + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 199988 60000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 180000 1350 ) ( 199000 1350 ) ;
END SPECIALNETS
NETS 3 ;
- rn_valid[0] ( PIN rn_valid[0] ) ( stray A ) ;
- dc_valid ( PIN dc_valid ) ( stray Y )
  + ROUTED M8 ( 100000 40 ) ( 100000 2000 ) ;
- rp_req ( PIN rp_req ) ;
END NETS
END DESIGN
