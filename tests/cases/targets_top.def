VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arran_bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 20000 ) ;
ROW ROW_0 asap7sc7p5t 12000 8000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_cam0 arran_cam + FIXED ( 0 14600 ) FS ;
    - u_cam1 arran_cam + FIXED ( 30800 14600 ) FS ;
    - u_cam2 arran_cam + FIXED ( 0 0 ) N ;
    - u_cam3 arran_cam + FIXED ( 30800 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 8000 ) N ;
END COMPONENTS
NETS 1 ;
    - net_b ( u_buf Y ) ( u_cam0 scan_in ) + USE SIGNAL
      + ROUTED M3 ( 12100 8100 ) ( * 14600 ) ;
END NETS
END DESIGN
