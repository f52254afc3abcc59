VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
NONDEFAULTRULES 1 ;
    - trf_clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 200000 200000 ) N ;
    - clkbuf_1_0 sg13g2_buf_8 + PLACED ( 100000 200000 ) N ;
    - clkbuf_1_1 sg13g2_buf_8 + PLACED ( 300000 200000 ) N ;
    - first sg13g2_dfrbpq_1 + PLACED ( 100000 210000 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 300000 210000 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 150000 150000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 200000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE trf_clock_trunk
      + ROUTED Metal4 ( 0 200000 ) ( 199000 * ) Via3_YX
      NEW Metal3 TAPER ( 199000 200000 ) ( 200500 * ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A ) + USE CLOCK
      + ROUTED Metal5 ( 100000 201000 ) ( 300000 * )
      NEW Metal4 ( 200000 201000 ) ( * 205000 )
      NEW Metal2 TAPER ( 200000 205000 ) ( * 206000 ) ;
    - clknet_1_0 ( clkbuf_1_0 X ) ( first CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100000 202000 ) ( * 210000 ) ;
    - clknet_1_1 ( clkbuf_1_1 X ) ( second CLK ) + USE CLOCK
      + ROUTED Metal2 ( 300000 202000 ) ( * 210000 ) ;
END NETS
END DESIGN
