VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - ram0 fakeram_256x128 + FIXED ( 120000 1000 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - n0 ( inv0 Y ) ( inv1 A ) + USE SIGNAL ;
END NETS
END DESIGN
