VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - first sg13g2_dfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 40000 10000 ) N ;
    - logic_buf sg13g2_buf_1 + PLACED ( 70000 10000 ) N ;
    - hold1 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 10000 20000 ) N ;
    - delay_cell sg13g2_dlygate4sd3_1 + PLACED ( 40000 20000 ) N ;
    - filler sg13g2_fill_8 + PLACED ( 70000 20000 ) N ;
END COMPONENTS
END DESIGN
