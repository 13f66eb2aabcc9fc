VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arran_cam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 756 540 ) N ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2700 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -72 ) ( 1000 72 )
        + FIXED ( 5400 4000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 144 + SHAPE STRIPE ( 540 4000 ) ( 10260 4000 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 2700 ) ( 600 * ) VIA34
      NEW M3 ( 600 2700 ) ( * 900 ) ;
    - net_a ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 600 600 ) ( 800 * ) VIA23
      NEW M7 ( 800 600 ) ( * 1500 ) ;
END NETS
END DESIGN
