VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 15120 ) ;
COMPONENTS 17 ;
    - u_memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 0 ) N ;
    - u_count._10_ sg13g2_inv_2 + PLACED ( 0 0 ) N ;
    - u_count._11_ sg13g2_nand2_2 + PLACED ( 1440 0 ) N ;
    - u_count._12_ sg13g2_a21oi_1 + PLACED ( 4800 0 ) N ;
    - u_count._13_ sg13g2_o21ai_1 + PLACED ( 0 3780 ) FS ;
    - u_count._14_ sg13g2_xor2_1 + PLACED ( 2880 3780 ) FS ;
    - u_count.value\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_count.value\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) N ;
    - fanout12 sg13g2_buf_4 + PLACED ( 0 11340 ) FS ;
    - rebuffer3 sg13g2_buf_2 + PLACED ( 3840 11340 ) FS ;
    - hold5 sg13g2_buf_2 + PLACED ( 7200 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 3360 0 ) N ;
    - FILLER_1_8 sg13g2_fill_1 + PLACED ( 6240 3780 ) FS ;
    - eco_hold1 sg13g2_buf_2 + PLACED ( 10560 11340 ) FS ;
    - spare_0 sg13g2_inv_2 + PLACED ( 12480 0 ) N ;
    - spare_1 sg13g2_nand2_2 + PLACED ( 12480 3780 ) FS ;
    - spare_2 sg13g2_nor2_2 + PLACED ( 12480 7560 ) N ;
END COMPONENTS
END DESIGN
