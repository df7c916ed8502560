VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrf_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 500000 ) ;
COMPONENTS 3 ;
    - u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 20000 ) W ;
    - u_count_q sg13g2_dfrbpq_1 + PLACED ( 300000 200340 ) N ;
    - u_next sg13g2_inv_1 + PLACED ( 140000 200340 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 250000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 500000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 310000 500000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 320000 500000 ) S ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_count_q CLK ) ;
    - rst_n ( PIN rst_n ) ( u_count_q RESET_B ) ;
    - count ( u_count_q Q ) ( u_next A ) ;
    - count_next ( u_next Y ) ( u_count_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
