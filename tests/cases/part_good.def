VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CaseSite 10000 10000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_1 CaseSite 10000 14000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_2 CaseSite 10000 18000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_3 CaseSite 10000 22000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_4 CaseSite 10000 26000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_5 CaseSite 10000 30000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_6 CaseSite 10000 34000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_7 CaseSite 10000 38000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_8 CaseSite 10000 42000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_9 CaseSite 10000 46000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_10 CaseSite 10000 50000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_11 CaseSite 10000 54000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_12 CaseSite 10000 58000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_13 CaseSite 10000 62000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_14 CaseSite 10000 66000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_15 CaseSite 10000 70000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_16 CaseSite 10000 74000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_17 CaseSite 10000 78000 FS DO 90 BY 1 STEP 2000 0 ;
ROW ROW_18 CaseSite 10000 82000 N DO 90 BY 1 STEP 2000 0 ;
ROW ROW_19 CaseSite 10000 86000 FS DO 90 BY 1 STEP 2000 0 ;
COMPONENTS 6 ;
    - u_dict0.u_mem case_ram_wide + FIXED ( 10000 80000 ) N ;
    - u_attr.u_mem case_ram_narrow + FIXED ( 150000 80000 ) N ;
    - u_dict1.u_mem case_ram_wide + FIXED ( 10000 10000 ) FS ;
    - chain_first case_flop + PLACED ( 40000 40000 ) N ;
    - chain_second case_flop + PLACED ( 60000 40000 ) N ;
    - out_buffer case_buffer + PLACED ( 80000 40000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 46000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 42000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 38000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 34000 ) N ;
    - sl_valid + NET sl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 54000 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 200000 50000 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 200000 46000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( u_dict0.u_mem CLK ) ( u_attr.u_mem CLK ) ( u_dict1.u_mem CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_second SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - sl_valid ( PIN sl_valid ) ( chain_first D ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( chain_second SCD ) ( chain_second D ) + USE SIGNAL ;
    - second_q ( chain_second Q ) ( out_buffer A ) ( PIN cand_valid ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
