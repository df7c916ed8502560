VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrf_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 12 ;
- u_link_rx.state_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
- u_link_rx.count_reg sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
- u_link_rx.next_state sg13g2_nand2_1 + PLACED ( 0 7560 ) N ;
- u_link_rx.next_count sg13g2_xor2_1 + PLACED ( 0 11340 ) FS ;
- u_link_rx.ready_gate sg13g2_and2_1 + PLACED ( 0 15120 ) N ;
- u_link_rx.last_gate sg13g2_nor2_1 + PLACED ( 0 18900 ) FS ;
- rebuffer1 sg13g2_buf_1 + PLACED ( 0 22680 ) N ;
- fanout2 sg13g2_buf_4 + PLACED ( 0 26460 ) FS ;
- hold3 sg13g2_buf_2 + PLACED ( 19200 0 ) N ;
- hold4 sg13g2_buf_2 + PLACED ( 19200 3780 ) FS ;
- hold5 sg13g2_buf_4 + PLACED ( 19200 7560 ) N ;
- FILLER_0_0 sg13g2_fill_2 + PLACED ( 19200 11340 ) FS ;
END COMPONENTS
END DESIGN
