VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold1 + SOURCE TIMING + PLACED ( 2000 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4000 0 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 0 ) N ;
    - data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_icg GCLK ) ( data_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - data ( PIN data ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 0 ) ( 2000 * ) ;
END NETS
END DESIGN
