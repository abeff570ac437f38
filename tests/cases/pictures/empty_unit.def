VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN empty_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 21 ;
    - gen_bank\[0\].gen_pair\[0\].gen_used.u_bitmap.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_issue.a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_update.a INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - gen_lane\[0\].a INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - u_min_tree.a INVx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - u_result.a INVx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
    - u_retransmit.a INVx1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
    - gen_bank\[0\].u_sequence.a INVx1_ASAP7_75t_R + PLACED ( 13000 1000 ) N ;
    - u_reset_sync.a INVx1_ASAP7_75t_R + PLACED ( 17000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1000 3000 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - _3_ INVx1_ASAP7_75t_R + PLACED ( 5000 3000 ) N ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 7000 3000 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 9000 3000 ) N ;
    - _6_ INVx1_ASAP7_75t_R + PLACED ( 11000 3000 ) N ;
    - _7_ INVx1_ASAP7_75t_R + PLACED ( 13000 3000 ) N ;
    - _8_ INVx1_ASAP7_75t_R + PLACED ( 15000 3000 ) N ;
    - _9_ INVx1_ASAP7_75t_R + PLACED ( 17000 3000 ) N ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 19000 3000 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 21000 3000 ) N ;
    - _12_ INVx1_ASAP7_75t_R + PLACED ( 23000 3000 ) N ;
END COMPONENTS
NETS 11 ;
    - n1 ( _1_ Y ) ( _2_ A ) + USE SIGNAL ;
    - n2 ( _2_ Y ) ( _3_ A ) + USE SIGNAL ;
    - n3 ( _3_ Y ) ( _4_ A ) + USE SIGNAL ;
    - n4 ( _4_ Y ) ( _5_ A ) + USE SIGNAL ;
    - n5 ( _5_ Y ) ( _6_ A ) + USE SIGNAL ;
    - n6 ( _6_ Y ) ( _7_ A ) + USE SIGNAL ;
    - n7 ( _7_ Y ) ( _8_ A ) + USE SIGNAL ;
    - n8 ( _8_ Y ) ( _9_ A ) + USE SIGNAL ;
    - n9 ( _9_ Y ) ( _10_ A ) + USE SIGNAL ;
    - n10 ( _10_ Y ) ( _11_ A ) + USE SIGNAL ;
    - n11 ( _11_ Y ) ( _12_ A ) + USE SIGNAL ;
END NETS
END DESIGN
