VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ungated_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - u_slice0 rmc_slice + FIXED ( 20000 20000 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - g_slice_gate\[0\].u_gate.u_gate ICGx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_output_gate.u_gate ICGx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 1000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 1000 ) ( 1000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( g_slice_gate\[0\].u_gate.u_gate CLK ) ( u_output_gate.u_gate CLK ) ( u_slice0 clk ) + USE CLOCK
      + ROUTED M4 ( 1000 1000 ) ( 20000 * ) ;
    - gclk0 ( g_slice_gate\[0\].u_gate.u_gate GCLK ) ( reg0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
