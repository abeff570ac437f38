VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 40 ;
- clk ( PIN clk ) ( b1 A ) + USE CLOCK
  + ROUTED M3 ( 0 1000 ) ( 20000 * )
 ;
- c1 ( b1 Y ) ( b2 A ) + USE CLOCK
  + ROUTED M3 ( 500 1000 ) ( 900 * ) V3_0
  NEW M2 ( 900 1000 ) ( * 1300 )
 ;
- c2 ( b2 Y ) ( b3 A ) + USE CLOCK
  + ROUTED M3 ( 1000 1000 ) ( 1400 * ) V3_0
  NEW M2 ( 1400 1000 ) ( * 1300 )
 ;
- c3 ( b3 Y ) ( b4 A ) + USE CLOCK
  + ROUTED M3 ( 1500 1000 ) ( 1900 * ) V3_0
  NEW M2 ( 1900 1000 ) ( * 1300 )
 ;
- c4 ( b4 Y ) ( b5 A ) + USE CLOCK
  + ROUTED M3 ( 2000 1000 ) ( 2400 * ) V3_0
  NEW M2 ( 2400 1000 ) ( * 1300 )
 ;
- c5 ( b5 Y ) ( b6 A ) + USE CLOCK
  + ROUTED M3 ( 2500 1000 ) ( 2900 * ) V3_0
  NEW M2 ( 2900 1000 ) ( * 1300 )
 ;
- c6 ( b6 Y ) ( b7 A ) + USE CLOCK
  + ROUTED M3 ( 3000 1000 ) ( 3400 * ) V3_0
  NEW M2 ( 3400 1000 ) ( * 1300 )
 ;
- c7 ( b7 Y ) ( b8 A ) + USE CLOCK
  + ROUTED M3 ( 3500 1000 ) ( 3900 * ) V3_0
  NEW M2 ( 3900 1000 ) ( * 1300 )
 ;
- c8 ( b8 Y ) ( b9 A ) + USE CLOCK
  + ROUTED M3 ( 4000 1000 ) ( 4400 * ) V3_0
  NEW M2 ( 4400 1000 ) ( * 1300 )
 ;
- c9 ( b9 Y ) ( b10 A ) + USE CLOCK
  + ROUTED M3 ( 4500 1000 ) ( 4900 * ) V3_0
  NEW M2 ( 4900 1000 ) ( * 1300 )
 ;
- c10 ( b10 Y ) ( b11 A ) + USE CLOCK
  + ROUTED M3 ( 5000 1000 ) ( 5400 * ) V3_0
  NEW M2 ( 5400 1000 ) ( * 1300 )
 ;
- c11 ( b11 Y ) ( b12 A ) + USE CLOCK
  + ROUTED M3 ( 5500 1000 ) ( 5900 * ) V3_0
  NEW M2 ( 5900 1000 ) ( * 1300 )
 ;
- c12 ( b12 Y ) ( b13 A ) + USE CLOCK
  + ROUTED M3 ( 6000 1000 ) ( 6400 * ) V3_0
  NEW M2 ( 6400 1000 ) ( * 1300 )
 ;
- c13 ( b13 Y ) ( b14 A ) + USE CLOCK
  + ROUTED M3 ( 6500 1000 ) ( 6900 * ) V3_0
  NEW M2 ( 6900 1000 ) ( * 1300 )
 ;
- c14 ( b14 Y ) ( b15 A ) + USE CLOCK
  + ROUTED M3 ( 7000 1000 ) ( 7400 * ) V3_0
  NEW M2 ( 7400 1000 ) ( * 1300 )
 ;
- c15 ( b15 Y ) ( b16 A ) + USE CLOCK
  + ROUTED M3 ( 7500 1000 ) ( 7900 * ) V3_0
  NEW M2 ( 7900 1000 ) ( * 1300 )
 ;
- c16 ( b16 Y ) ( b17 A ) + USE CLOCK
  + ROUTED M3 ( 8000 1000 ) ( 8400 * ) V3_0
  NEW M2 ( 8400 1000 ) ( * 1300 )
 ;
- c17 ( b17 Y ) ( b18 A ) + USE CLOCK
  + ROUTED M3 ( 8500 1000 ) ( 8900 * ) V3_0
  NEW M2 ( 8900 1000 ) ( * 1300 )
 ;
- c18 ( b18 Y ) ( b19 A ) + USE CLOCK
  + ROUTED M3 ( 9000 1000 ) ( 9400 * ) V3_0
  NEW M2 ( 9400 1000 ) ( * 1300 )
 ;
- c19 ( b19 Y ) ( b20 A ) + USE CLOCK
  + ROUTED M3 ( 9500 1000 ) ( 9900 * ) V3_0
  NEW M2 ( 9900 1000 ) ( * 1300 )
 ;
- c20 ( b20 Y ) ( b21 A ) + USE CLOCK
  + ROUTED M3 ( 10000 1000 ) ( 10400 * ) V3_0
  NEW M2 ( 10400 1000 ) ( * 1300 )
 ;
- c21 ( b21 Y ) ( b22 A ) + USE CLOCK
  + ROUTED M3 ( 10500 1000 ) ( 10900 * ) V3_0
  NEW M2 ( 10900 1000 ) ( * 1300 )
 ;
- c22 ( b22 Y ) ( b23 A ) + USE CLOCK
  + ROUTED M3 ( 11000 1000 ) ( 11400 * ) V3_0
  NEW M2 ( 11400 1000 ) ( * 1300 )
 ;
- c23 ( b23 Y ) ( b24 A ) + USE CLOCK
  + ROUTED M3 ( 11500 1000 ) ( 11900 * ) V3_0
  NEW M2 ( 11900 1000 ) ( * 1300 )
 ;
- c24 ( b24 Y ) ( b25 A ) + USE CLOCK
  + ROUTED M3 ( 12000 1000 ) ( 12400 * ) V3_0
  NEW M2 ( 12400 1000 ) ( * 1300 )
 ;
- c25 ( b25 Y ) ( b26 A ) + USE CLOCK
  + ROUTED M3 ( 12500 1000 ) ( 12900 * ) V3_0
  NEW M2 ( 12900 1000 ) ( * 1300 )
 ;
- c26 ( b26 Y ) ( b27 A ) + USE CLOCK
  + ROUTED M3 ( 13000 1000 ) ( 13400 * ) V3_0
  NEW M2 ( 13400 1000 ) ( * 1300 )
 ;
- c27 ( b27 Y ) ( b28 A ) + USE CLOCK
  + ROUTED M3 ( 13500 1000 ) ( 13900 * ) V3_0
  NEW M2 ( 13900 1000 ) ( * 1300 )
 ;
- c28 ( b28 Y ) ( b29 A ) + USE CLOCK
  + ROUTED M3 ( 14000 1000 ) ( 14400 * ) V3_0
  NEW M2 ( 14400 1000 ) ( * 1300 )
 ;
- c29 ( b29 Y ) ( b30 A ) + USE CLOCK
  + ROUTED M3 ( 14500 1000 ) ( 14900 * ) V3_0
  NEW M2 ( 14900 1000 ) ( * 1300 )
 ;
- c30 ( b30 Y ) ( b31 A ) + USE CLOCK
  + ROUTED M3 ( 15000 1000 ) ( 15400 * ) V3_0
  NEW M2 ( 15400 1000 ) ( * 1300 )
 ;
- c31 ( b31 Y ) ( b32 A ) + USE CLOCK
  + ROUTED M3 ( 15500 1000 ) ( 15900 * ) V3_0
  NEW M2 ( 15900 1000 ) ( * 1300 )
 ;
- c32 ( b32 Y ) ( b33 A ) + USE CLOCK
  + ROUTED M3 ( 16000 1000 ) ( 16400 * ) V3_0
  NEW M2 ( 16400 1000 ) ( * 1300 )
 ;
- c33 ( b33 Y ) ( b34 A ) + USE CLOCK
  + ROUTED M3 ( 16500 1000 ) ( 16900 * ) V3_0
  NEW M2 ( 16900 1000 ) ( * 1300 )
 ;
- c34 ( b34 Y ) ( b35 A ) + USE CLOCK
  + ROUTED M3 ( 17000 1000 ) ( 17400 * ) V3_0
  NEW M2 ( 17400 1000 ) ( * 1300 )
 ;
- c35 ( b35 Y ) ( b36 A ) + USE CLOCK
  + ROUTED M3 ( 17500 1000 ) ( 17900 * ) V3_0
  NEW M2 ( 17900 1000 ) ( * 1300 )
 ;
- c36 ( b36 Y ) ( b37 A ) + USE CLOCK
  + ROUTED M3 ( 18000 1000 ) ( 18400 * ) V3_0
  NEW M2 ( 18400 1000 ) ( * 1300 )
 ;
- c37 ( b37 Y ) ( b38 A ) + USE CLOCK
  + ROUTED M3 ( 18500 1000 ) ( 18900 * ) V3_0
  NEW M2 ( 18900 1000 ) ( * 1300 )
 ;
- c38 ( b38 Y ) ( b39 A ) + USE CLOCK
  + ROUTED M3 ( 19000 1000 ) ( 19400 * ) V3_0
  NEW M2 ( 19400 1000 ) ( * 1300 )
 ;
- c39 ( b39 Y ) ( b40 A ) + USE CLOCK
  + ROUTED M3 ( 19500 1000 ) ( 19900 * ) V3_0
  NEW M2 ( 19900 1000 ) ( * 1300 )
 ;
END NETS
END DESIGN
