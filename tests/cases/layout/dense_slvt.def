VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- inverter0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
- inverter1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
- inverter2 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) FS ;
- inverter3 INVx1_ASAP7_75t_SL + PLACED ( 162 270 ) N ;
- inverter4 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) FS ;
- inverter5 INVx1_ASAP7_75t_SL + PLACED ( 324 270 ) N ;
- inverter6 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) FS ;
- inverter7 INVx1_ASAP7_75t_SL + PLACED ( 486 270 ) N ;
- inverter8 INVx1_ASAP7_75t_SL + PLACED ( 648 0 ) FS ;
- inverter9 INVx1_ASAP7_75t_SL + PLACED ( 648 270 ) N ;
END COMPONENTS
END DESIGN
