VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calella_rmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M7 ( 0 5000 ) ( 30000 * ) V7_0
  NEW M6 ( 30000 5000 ) ( * 9000 )
 ;
- tclk ( root Y ) ( t_in CLK ) ( t_out CLK ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) + USE CLOCK
  + ROUTED M6 ( 30000 9000 ) ( * 60000 )
  NEW M7 ( 10000 60000 ) ( 90000 * )
  NEW M2 ( 30000 9000 ) ( 30500 * )
 ;
END NETS
END DESIGN
