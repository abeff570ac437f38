VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- inverter0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- inverter1 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) FS ;
END COMPONENTS
NETS 1 ;
- link ( inverter0 Y ) ( inverter1 A ) ;
END NETS
END DESIGN
