VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arran_cam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268056 128250 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4924 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 127170 FS DO 4924 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_map fakeram_256x128 + PLACED ( 20000 20000 ) E ;
- first_q SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- second_q SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
- third_q SDFHx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 134028 128202 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 60012 ) N ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) ;
- first_out ( first_q QN ) ( second_q SI ) ;
- second_out ( second_q QN ) ( third_q D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( third_q QN ) ;
END NETS
END DESIGN
